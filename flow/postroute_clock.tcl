# Read clock branches against their SRAM, in the post-route session, on
# sign-off's extraction (sourced by flow/postroute_repair.tcl in the
# functional mode).
#
# The read registers of FB10, FB11 and CB1 hang behind their read clock gates
# on one leaf of the gated core_clk tree, driven over about 2 mm from the
# tree's second level, where the repair after the tree put a wire-length
# buffer (max_length51159 in run route_8). The tree builder had balanced that
# branch before the buffer was there, so those registers are clocked 0.55 to
# 0.63 ns before their SRAM (clock check, run route_8) and 0.59 ns before the
# port registers' mean (sign-off's port skew). Where an SRAM is clocked more
# than read_clock_late ns after the mean of its read registers, and all of
# them hang behind one clock gate, clock buffers are put in a chain in front
# of that gate's clock pin, beside it, one at a time, until the gap is within
# read_clock_target ns or read_clock_buffers are in.
#
# The shot buffers' read branches have the opposite fault. SB0 and SB1 hang
# behind ten delay buffers that the tree builder put in to balance the gated
# tree against the register tree, so their read registers are clocked after
# their SRAM and after the registers they feed. The tree splits at the port,
# so the 5% variation of sign-off counts on both whole branches, and the
# paths from those registers into the interpolator miss setup by up to
# 0.435 ns (run p12_round2). advance_read_clocks moves such a gate's clock
# pin up its branch, one buffer at a time, while the SRAM stays within
# read_clock_advance_gap ns of its read registers and the SRAM-to-register
# paths keep read_clock_room ns.

set read_clock_late 0.4
set read_clock_target 0.2
set read_clock_buffers 8
set read_clock_master sg13g2_buf_8
set read_clock_room 0.2

# The moved clock net is estimated, and on route_8 its routed wire came out
# faster than the estimate: SB0's gap read 0.328 ns in the session and
# 0.530 ns on sign-off's SPEF after routing, SB1's 0.282 and 0.399 ns (run
# p13r1). Moves up the branch therefore stop at a smaller gap than the one
# that starts the opposite step, to keep the clock check's 0.5 ns.
set read_clock_advance_gap 0.3
set clock_nets_touched 0

# registers on an SRAM output, through repair buffers (as scripts/clock_check.tcl)
proc read_registers_after {net} {
  set found {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* $master]} {
      lappend found $inst
    } elseif {[string match sg13g2_buf_* $master] && [[$load getMTerm] getName] eq "A"} {
      lappend found {*}[read_registers_after [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

# the clock gate above a register, through clock buffers
proc clock_gate_above {register} {
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return $driver
    }
    if {![string match sg13g2_buf_* $master]} break
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# in the user's time unit, ns
proc clock_arrival_ns {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value]} {
    utl::error FLW 9160 "no clock arrival at $pin_name"
  }
  return $value
}

proc read_clock_gap {macro registers} {
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [clock_arrival_ns [$register getName]/CLK]}]
  }
  return [expr {[clock_arrival_ns [$macro getName]/A_CLK] - $sum / [llength $registers]}]
}

# Returns the names of the nets that it changed or added.
proc balance_read_clocks {} {
  set changed {}
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::read_clock_master]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set registers {}
    foreach term [$macro getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend registers {*}[read_registers_after [$term getNet]]
      }
    }
    set registers [lsort -unique $registers]
    if {![llength $registers]} continue
    sta::worst_slack_cmd max
    set gap [read_clock_gap $macro $registers]
    if {$gap <= $::read_clock_late} continue
    set gates [lsort -unique [lmap register $registers { clock_gate_above $register }]]
    if {[llength $gates] != 1 || [lindex $gates 0] eq "NULL"} {
      utl::warn FLW 9161 [format "%s clocked %.3f ns after its read registers, which hang behind %d clock gates; left" \
        [$macro getName] $gap [llength $gates]]
      continue
    }
    set gate [lindex $gates 0]
    set first $gap
    set added 0
    while {$gap > $::read_clock_target && $added < $::read_clock_buffers} {
      set input [$gate findITerm CLK]
      set source [$input getNet]
      set label [regsub -all {\W} [$gate getName] _]_clock_delay_$added
      set buffer [odb::dbInst_create $block $master $label]
      set output [odb::dbNet_create $block ${label}_net]
      $output setSigType CLOCK
      $input disconnect
      $input connect $output
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $output
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      foreach net [list $source $output] {
        est::estimate_parasitic_net [get_nets [$net getName]]
        lappend changed [$net getName]
      }
      incr added
      sta::worst_slack_cmd max
      set gap [read_clock_gap $macro $registers]
    }
    utl::info FLW 9162 [format "%s: %d read registers behind %s, %d clock buffers before it, SRAM clocked %.3f -> %.3f ns after them" \
      [$macro getName] [llength $registers] [$gate getName] $added $first $gap]
  }
  return [lsort -unique $changed]
}

proc worst_pin_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property [get_pins $pin] slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc estimate_nets {nets} {
  foreach net $nets {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
  sta::delays_invalid
  sta::worst_slack_cmd max
}

# Returns the names of the nets that it changed.
proc advance_read_clocks {} {
  set changed {}
  set block [ord::get_db_block]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set registers {}
    foreach term [$macro getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend registers {*}[read_registers_after [$term getNet]]
      }
    }
    set registers [lsort -unique $registers]
    if {![llength $registers]} continue
    set launch [lmap register $registers { expr {"[$register getName]/Q"} }]
    set capture [lmap register $registers { expr {"[$register getName]/D"} }]
    sta::worst_slack_cmd max
    set from [worst_pin_slack $launch]
    if {$from >= 0} continue
    set gates [lsort -unique [lmap register $registers { clock_gate_above $register }]]
    if {[llength $gates] != 1 || [lindex $gates 0] eq "NULL"} continue
    set gate [lindex $gates 0]
    set input [$gate findITerm CLK]
    set first_from $from
    set first_gap [read_clock_gap $macro $registers]
    set moved 0

    # one buffer up the branch at a time, back one step when a bound breaks
    while 1 {
      set net [$input getNet]
      set driver [[$net getFirstOutput] getInst]
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
      set upper [[$driver findITerm A] getNet]
      $input disconnect
      $input connect $upper
      set ::clock_nets_touched 1
      estimate_nets [list $net $upper]
      set gap [read_clock_gap $macro $registers]
      set into [worst_pin_slack $capture]
      set slack [worst_pin_slack $launch]
      if {$gap > $::read_clock_advance_gap || $into < $::read_clock_room || $slack <= $from} {
        $input disconnect
        $input connect $net
        estimate_nets [list $net $upper]
        break
      }
      lappend changed [$net getName] [$upper getName]
      set from $slack
      incr moved
    }
    utl::info FLW 9166 [format "%s: %s moved up %d clock buffers, registers' setup %.3f -> %.3f ns, SRAM clocked %.3f -> %.3f ns after them" \
      [$macro getName] [$gate getName] $moved $first_from $from $first_gap \
      [read_clock_gap $macro $registers]]
  }
  return [lsort -unique $changed]
}

# The two trees' mean arrivals, on sign-off's extraction. Data crosses
# between core_clk and cfg_clk on every second core edge, and the clock
# check holds the two means within 0.25 ns. flow/clock.tcl brings them
# within half a buffer delay in the flow's view after the tree (3.265 and
# 3.297 ns, run closure_rebuild), but on sign-off's SPEF of build p15
# cfg_clk's mean came 0.272 ns before core_clk's (clock check, run p15;
# 0.269 ns after round 1). The earlier tree therefore gets buffers at its
# root here, as in flow/clock.tcl, while the means at the slow corner are
# more than half a buffer step apart. One sg13g2_buf_2 at cfg_clk's root
# moved its mean by 0.175 ns on route_8's final database (build p16). A
# later session of the round sees the buffers of the earlier ones, and a
# gap under half a step is left, since one more buffer would only turn it
# round. The new buffers sit in front of the whole tree, so no path inside
# one clock changes.
set clock_mean_step 0.17
set clock_mean_buffers 6
set clock_mean_master sg13g2_buf_2

# Returns the names of the nets that it changed or added.
proc balance_clock_means {} {
  set changed {}
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_mean_master]
  set step $::clock_mean_step
  set last_skew 0.0
  for {set added 0} {$added <= $::clock_mean_buffers} {incr added} {
    set core_mean [mean_clock_arrival core_clk slow]
    set cfg_mean [mean_clock_arrival cfg_clk slow]
    set skew [expr {$core_mean - $cfg_mean}]
    if {$added} {
      set step [expr {abs($skew - $last_skew)}]
    }
    utl::info FLW 9169 [format "mean clock arrival at slow, core_clk %.3f ns, cfg_clk %.3f ns, %d root buffers added" \
      $core_mean $cfg_mean $added]
    if {abs($skew) < $step / 2 || $added == $::clock_mean_buffers} break
    if {$added && $skew * $last_skew < 0} break
    set early [expr {$skew > 0 ? "cfg_clk" : "core_clk"}]
    set net [[$block findBTerm $early] getNet]
    set loads [$net getITerms]
    set index 0
    while {[$block findInst ${early}_postroute_delay_$index] ne "NULL"} {
      incr index
    }
    set label ${early}_postroute_delay_$index
    set buffer [odb::dbInst_create $block $master $label]
    set output [odb::dbNet_create $block ${label}_net]
    $output setSigType CLOCK
    foreach term $loads {
      $term disconnect
      $term connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    estimate_nets [list $net $output]
    lappend changed [$net getName] [$output getName]
    set last_skew $skew
  }
  return [lsort -unique $changed]
}
