# Useful skew on the routed block, on sign-off's extraction (sourced in the
# functional post-route session after the read clock step).
#
# Once the read clock gates of SB0 and SB1 have moved up their branch, the
# paths that miss setup start at single registers (sb_select, the
# interpolator's queue_count) and end at the interpolator's window and issue
# registers, through about 7.7 ns of logic. Two moves trade slack between
# neighbouring stages. A register that launches a miss is clocked earlier:
# its clock pin moves from its leaf to the net above, one level at a time,
# while the paths into it keep launch_room ns and the miss shrinks. A leaf
# of the register tree whose registers miss setup, while every path that
# they launch keeps more slack than the miss, is clocked later: clock
# buffers go into a chain in front of the leaf buffer, beside it, enough at
# skew_step ns each for its registers to meet setup, as long as the paths
# they launch keep skew_keep ns and no more than skew_buffers go in. Hold
# is left to the hold repair that follows.

set launch_room 0.3
set launch_levels 2
set launch_paths 200

# Sign-off holds clock pins to 150 ps at the typical corner. On build p15,
# update_path.interpolator.column_fy[13] moved two levels up and read
# 166.1 ps there (run p15r1), where the tree's own leaf pins read about
# 40 ps at the slow corner. The session has only the slow and fast corners,
# so a move is kept only while the slow slew at the clock pin stays within
# 100 ps.
set launch_clock_slew 0.100

# In the closing round (flow/postroute_repair.tcl, PEC_POSTROUTE_LAUNCH) no
# hold repair follows in the functional mode, so a move there is kept only
# while every path that the register launches keeps launch_hold ns of hold
# at both corners. Empty in rounds 1 and 2, which leave hold to the repair.
set launch_hold ""

# worst hold slack of a pin set (ns)
proc worst_pin_hold {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property [get_pins $pin] slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Returns the names of the nets that it changed.
proc advance_launch_registers {} {
  set changed {}
  set starts {}
  foreach path [find_timing_paths -path_delay max -group_path_count $::launch_paths -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path startpoint]
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
    lappend starts [get_full_name $cell]
  }
  foreach register [lsort -unique $starts] {
    set inst [sta::sta_to_db_inst [get_cells $register]]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set launch [lmap pin [get_pins -of_objects [get_cells $register] -filter "direction==output"] { get_full_name $pin }]
    set inputs [lmap pin [get_pins -of_objects [get_cells $register] -filter "direction==input&&name!=CLK"] {
      get_full_name $pin
    }]
    set from [worst_pin_slack $launch]
    set first $from
    set moved 0
    while {$moved < $::launch_levels} {
      set net [$clock getNet]
      set driver [[$net getFirstOutput] getInst]
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
      set upper [[$driver findITerm A] getNet]
      $clock disconnect
      $clock connect $upper
      set ::clock_nets_touched 1
      estimate_nets [list $net $upper]
      set into [worst_pin_slack $inputs]
      set slack [worst_pin_slack $launch]
      set slew [get_property [get_pins -of_objects [get_cells $register] -filter "name==CLK"] slew_max]
      set hold_short [expr {$::launch_hold ne "" && [worst_pin_hold $launch] < $::launch_hold}]
      if {$into < $::launch_room || $slack <= $from || $slew > $::launch_clock_slew || $hold_short} {
        $clock disconnect
        $clock connect $net
        estimate_nets [list $net $upper]
        break
      }
      lappend changed [$net getName] [$upper getName]
      set from $slack
      incr moved
    }
    if {$moved} {
      utl::info FLW 9168 [format "%s clocked %d levels earlier, setup from it %.3f -> %.3f ns" $register $moved $first $from]
    }
  }
  return [lsort -unique $changed]
}

set skew_keep 0.15
set skew_buffers 4
set skew_master sg13g2_buf_8
set skew_step 0.11
# setup under which a leaf's registers count as missing, and that its chain
# is sized to leave them (ns): none in rounds 1 and 2, which repair setup
# after it; the closing round repairs only hold, and its moved clock nets
# are timed on their estimate (on build p17 a margin for the failing leaves
# alone left the block at +0.027 ns in the session)
set skew_margin 0
# The tree builder hangs dummy loads (clkload*, an inverter or buffer whose
# output drives nothing) on some leaves, and rounds 1 and 2 pass those
# leaves by. The closing round takes them, dummy load and all: on build p17
# the leaves of window_tag[25], [50] and [115] each carry one.
set skew_dummy_loads 0

# setup slack of a pin set (ns), Inf when nothing is timed
proc pins_slack {pins} {
  set worst Inf
  foreach pin $pins {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && ($worst eq "Inf" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

# true for a cell whose outputs drive nothing
proc dummy_load {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

# Returns the names of the nets that it changed or added.
proc skew_leaves {} {
  set changed {}
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::skew_master]
  sta::worst_slack_cmd max
  # leaves of registers that miss setup: buffers whose output drives
  # register clock pins only
  set failing [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $::skew_margin -group_path_count 100000 -endpoint_path_count 1] {
    if {[catch {sta::sta_to_db_inst [[$path pin] instance]} inst]} continue
    if {$inst ne "NULL" && $inst ne ""} {
      dict set failing $inst 1
    }
  }
  set seen [dict create]
  set leaves {}
  foreach register [dict keys $failing] {
    set clock [$register findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$clock getNet] getFirstOutput] eq "NULL"} continue
    set inst [[[$clock getNet] getFirstOutput] getInst]
    if {[dict exists $seen [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    dict set seen [$inst getName] 1
    set output [[$inst findITerm X] getNet]
    set registers {}
    foreach term [$output getITerms] {
      if {[$term getInst] eq $inst} continue
      set load [$term getInst]
      if {$::skew_dummy_loads && [string match clkload* [$load getName]] && [dummy_load $load]} continue
      if {[[$term getMTerm] getName] ne "CLK" || ![string match sg13g2_*df* [[$load getMaster] getName]]} {
        set registers {}
        break
      }
      lappend registers [$load getName]
    }
    if {[llength $registers]} {
      lappend leaves [list $inst $registers]
    }
  }
  # Each leaf's chain is sized from one timing state, at skew_step ns a
  # buffer, since a timing update after every buffer took minutes each.
  set plan {}
  foreach leaf $leaves {
    lassign $leaf inst registers
    set d_pins [lmap name $registers { get_pins $name/D }]
    set q_pins [lmap name $registers { get_pins $name/Q }]
    set into [pins_slack $d_pins]
    if {$into eq "Inf" || $into >= $::skew_margin} continue
    set from [pins_slack $q_pins]
    set room [expr {$from eq "Inf" ? 1e9 : $from - $::skew_keep}]
    # an earlier session's chain counts against the bound
    set label [regsub -all {\W} [$inst getName] _]_skew
    set existing 0
    while {[$block findInst ${label}_$existing] ne "NULL"} {
      incr existing
    }
    set count [expr {min($::skew_buffers - $existing, int(ceil(($::skew_margin - $into) / $::skew_step)))}]
    while {$count > 0 && $count * $::skew_step > $room} {
      incr count -1
    }
    if {$count > 0} {
      lappend plan [list $inst $registers $count $into $from $existing]
    }
  }
  foreach item $plan {
    lassign $item inst registers count into from existing
    for {set added $existing} {$added < $existing + $count} {incr added} {
      set input [$inst findITerm A]
      set source [$input getNet]
      set label [regsub -all {\W} [$inst getName] _]_skew_$added
      set buffer [odb::dbInst_create $block $master $label]
      set output [odb::dbNet_create $block ${label}_net]
      $output setSigType CLOCK
      $input disconnect
      $input connect $output
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $output
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      foreach net [list $source $output] {
        est::estimate_parasitic_net [get_nets [$net getName]]
        lappend changed [$net getName]
      }
    }
  }
  sta::worst_slack_cmd max
  foreach item $plan {
    lassign $item inst registers count into from
    set d_pins [lmap name $registers { get_pins $name/D }]
    set q_pins [lmap name $registers { get_pins $name/Q }]
    utl::info FLW 9164 [format "%s: %d registers, %d clock buffers before it, setup into them %.3f -> %.3f ns, from them %s -> %s ns" \
      [$inst getName] [llength $registers] $count $into [pins_slack $d_pins] $from [pins_slack $q_pins]]
  }
  set moved [llength $plan]
  utl::info FLW 9165 "$moved register leaves clocked later"
  return [lsort -unique $changed]
}
