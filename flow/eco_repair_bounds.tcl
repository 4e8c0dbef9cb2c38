# Repair of a late-change revision bounded to its own cells (PEC_REVISION_REPAIR_TCL of flow/postroute_repair.tcl)

# base instances
# The base database's instances are listed once a revision, in the work
# folder, with master and location, so that every session can tell the
# revision's cells (the patch's, and whatever a repair added since) from the
# base's by name, and count the base cells changed so far.
set base_list $work/eco_base_instances.txt
if {![file exists $base_list]} {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $work/eco_in.odb
  set channel [open $base_list.part w]
  foreach inst [[[$base_db getChip] getBlock] getInsts] {
    puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  close $channel
  odb::dbDatabase_destroy $base_db
  file rename -force $base_list.part $base_list
}
set base_names [dict create]
set channel [open $base_list]
foreach line [split [string trim [read $channel]] \n] {
  dict set base_names [lindex $line 0] [lrange $line 1 end]
}
close $channel

# revision cells and their nets
# A net is open to the repair when it reaches a revision cell other than by
# its clock, reset or scan enable and has no base cell among its loads and no
# port, as in the patch session (flow/eco_patch.tcl), because the resizer
# stops with RSZ-3006 when a buffer that it inserts would take a held load.
set revision_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $base_names [$inst getName]]} {
    dict set revision_cells $inst 1
  }
}
set open_nets [dict create]
dict for {inst unused} $revision_cells {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$term getMTerm] getName] in {CLK RESET_B SCE}} continue
    dict set open_nets $net 1
  }
}
foreach net [dict keys $open_nets] {
  if {[llength [$net getBTerms]]} {
    dict unset open_nets $net
    continue
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && ![dict exists $revision_cells [$term getInst]]} {
      dict unset open_nets $net
      break
    }
  }
}

# base gates on the revision's paths
# As in the patch session, a base gate on a path through revision cells
# within size_margin of failing may be resized, while its nets stay held.
set size_margin 0.3
set revision_outputs {}
dict for {inst unused} $revision_cells {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend revision_outputs {*}[get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
    }
  }
}
set sizable [dict create]
proc size_candidates {ends} {
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[dict exists $::revision_cells $inst] || [[$inst getMaster] isBlock]} continue
      if {[regexp {df|dl|lgcp|sighold|tie|antenna} [[$inst getMaster] getName]]} continue
      set clocked 0
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      if {!$clocked} {
        dict set ::sizable $inst 1
      }
    }
  }
}
# Path ends of one search are freed by the next, so each is read at once.
if {[llength $revision_outputs]} {
  size_candidates [find_timing_paths -through $revision_outputs -path_delay max -group_path_count 20000 \
    -endpoint_path_count 10 -unique_paths_to_endpoint -slack_max $size_margin -sort_by_slack]
}
dict for {inst unused} $revision_cells {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set source [$net getFirstOutput]
    if {$source eq "NULL" || [dict exists $revision_cells [$source getInst]]} continue
    set pin [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
    if {$pin eq ""} continue
    size_candidates [find_timing_paths -through $pin -path_delay max -group_path_count 1 \
      -endpoint_path_count 1 -slack_max $size_margin]
  }
}

# budget
# A revision adds or changes at most 300 instances (specification, Late
# changes). The base gates open to sizing are cut to what is left, less
# budget_room for the buffers of this session's repair, worst paths first.
set budget 300
set budget_room 40
set used 0
set changed_base [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set name [$inst getName]
  if {![dict exists $base_names $name]} {
    incr used
    continue
  }
  lassign [dict get $base_names $name] master x y
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]} {
    incr used
    dict set changed_base $inst 1
  }
}
set room [expr {$budget - $used - $budget_room}]
set kept [dict create]
foreach inst [dict keys $sizable] {
  if {[dict exists $changed_base $inst]} {
    dict set kept $inst 1
  } elseif {$room > 0} {
    dict set kept $inst 1
    incr room -1
  }
}
utl::info FLW 9217 "$mode: $used instances added or changed so far, [dict size $kept] of [dict size $sizable] base gates\
 on the revision's paths open to sizing"
set sizable $kept

# hold the rest
# Every other base cell and every other net is dont_touch, so the base's own
# misses stay as the base left them, and the repair sees them only as
# endpoints that it cannot mend.
set ::revision_held {}
foreach inst [$block getInsts] {
  if {![dict exists $revision_cells $inst] && ![dict exists $sizable $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend ::revision_held $inst
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {![dict exists $open_nets $net] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend ::revision_held $net
    incr held_nets
  }
}
utl::info FLW 9202 "$mode: repair bounded to [dict size $revision_cells] revision cells, [dict size $sizable] base gates\
 to size and [dict size $open_nets] nets, [expr {[llength $::revision_held] - $held_nets}] base cells and $held_nets nets held"

# wire buffers on long one-load nets
# The setup repair rebuffers only a driver of more than one load, and a gate
# that comes in one size or is at its largest cannot be sized up, so such a
# revision gate keeps a long wire to a single load. In the clamp on the base
# of RTL 3144495, eco_clamp_71 (sg13g2_nor2_2) drove 287 um and 54 fF to
# eco_clamp_70 alone, 0.63 ns with the slew it left there, on the path that
# missed by 0.061 ns, and round 1 could not change it. Each such net of a
# revision gate on a path within the setup margin gets a sg13g2_buf_8 beside
# its driver, which the repair can size. An open net can also hang on a held
# base driver, where insert_buffer fails (RSZ-3003 on _163480_ in run
# clamp_trial), so only revision drivers and base gates open to sizing count.
proc largest_size {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> stem size]} {
    return 1
  }
  foreach other {2 4 8 16} {
    if {$other > $size && [[ord::get_db] findMaster ${stem}_$other] ne "NULL"} {
      return 0
    }
  }
  return 1
}
set units [$block getDbUnitsPerMicron]
set wire_reach [expr {100 * $units}]
set wire_margin 0.1
set wire_buffers 0
foreach net [dict keys $open_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set base [dict exists $sizable $inst]
  if {!$base && ![dict exists $revision_cells $inst]} continue
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] || (!$base && ![largest_size $master])} continue
  set loads [lmap term [$net getITerms] {
    expr {[$term isInputSignal] && [[[$term getInst] getMaster] getName] ne "sg13g2_antennanp" ? $term : [continue]}
  }]
  if {[llength $loads] != 1} continue
  lassign [$inst getLocation] x y
  lassign [[[lindex $loads 0] getInst] getLocation] load_x load_y
  if {abs($x - $load_x) + abs($y - $load_y) <= $wire_reach} continue
  set slack [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] slack_max]
  if {![string is double -strict $slack] || $slack >= $wire_margin} continue
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name wire_buffer -net_name wire_buffer_net
  utl::info FLW 9206 [format "%s: %s drives one load %.0f um away at %.3f ns, buffered" [$net getName] $master \
    [expr {double(abs($x - $load_x) + abs($y - $load_y)) / $units}] $slack]
  incr wire_buffers
}
utl::info FLW 9207 "$mode: $wire_buffers long one-load nets buffered"

# Pin swaps and gate clones reconnect a cell's inputs, which odb refuses on
# a held net (ODB-0373 in the setup repair of the clamp revision on build
# h20), so the setup repair of a revision leaves both out, as the patch
# session does. The repair command is wrapped here, since the post-route
# script is shared with the base.
#
# The resizer can stop with RSZ-0074 when it builds a buffer tree from the
# routes of a revision net: in the clamp's first session on build h60 (run
# eco_bound_h60), on eco_clamp_42_Y, whose driver shares a routing cell with
# one of its two loads. The error names the net only in the log, so the
# repair's messages are also kept in a string. That net is then held as the
# base's are, and the repair starts again, up to five times; any other error,
# or a sixth, stops the session.
if {[info commands revision_repair_timing] eq ""} {
  rename repair_timing revision_repair_timing
  proc repair_timing {args} {
    if {"-setup" in $args} {
      lappend args -skip_pin_swap -skip_gate_cloning
    }
    for {set attempt 1} {1} {incr attempt} {
      utl::teeStringBegin
      set failed [catch {uplevel 1 [list revision_repair_timing {*}$args]} message options]
      set text [utl::teeStringEnd]
      if {!$failed} {
        return
      }
      set net NULL
      if {$attempt <= 5 && [regexp {RSZ-0074\] .* and net '([^']+)'} $text -> name]} {
        set net [[ord::get_db_block] findNet $name]
      }
      if {$net eq "NULL" || [$net isDoNotTouch]} {
        return -options $options $message
      }
      $net setDoNotTouch 1
      lappend ::revision_held $net
      utl::warn FLW 9203 "repair stopped on net $name (RSZ-0074), which is now held; repair again ($attempt of 5)"
    }
  }
}

# The holds come off before the session writes its database, because the
# next session's route splits (flow/postroute_split.tcl) run ahead of this
# file, and odb refuses a connection to a held net (ODB-0373).
proc release_revision_holds {args} {
  foreach object $::revision_held {
    $object setDoNotTouch 0
  }
  set ::revision_held {}
}
trace add execution write_db enter release_revision_holds
