# Functional ECO: the changed cones into the routed base, placed and globally routed

# The flow's constraints are not read here, since the repair of the new cells
# times each mode as sign-off reads it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/eco_in.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix eco_$::env(PEC_ECO_NAME)_

set base_status [dict create]
set base_place [dict create]
foreach inst [$block getInsts] {
  dict set base_status [$inst getName] [$inst getPlacementStatus]
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set base_place [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# patch
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 9181 "$name is not in the base database"
  }
  return $inst
}

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $term connect $net
  }
  return $net
}

# An input port's loads hang behind the buffer that buffer_ports added.
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach term [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$term getInst] getMaster] getName]] && [$term isInputSignal]} {
      return [[[$term getInst] findITerm X] getNet]
    }
  }
  return $net
}

# New cells are placed at the core's corner at once, since the incremental
# global router follows every connection and crashes on a pin without a place.
proc new_inst {master name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set core [$block getCoreArea]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
  dict set ::fresh $inst 1
  return $inst
}
set fresh [dict create]

# Each constant input gets a tie cell of its own, as repair_tie_fanout left the base.
set ties 0
proc tie_net {value} {
  global ties prefix
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin [expr {$value ? "L_HI" : "L_LO"}]
  set inst [new_inst $master ${prefix}tie$ties]
  incr ties
  return [output_net $inst $pin]
}

proc source_net {source} {
  lassign $source kind name pin
  switch $kind {
    pin { return [output_net [find_inst $name] $pin] }
    port { return [port_net $name] }
    tie { return [tie_net $name] }
    net { return [[ord::get_db_block] findNet $name] }
  }
}

set registers {}
set released {}
set lost_pin {}
set patch [open $::env(RESULTS_DIR)/eco_cones.tcl]
while {[gets $patch line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  set arguments [lrange $line 1 end]
  switch [lindex $line 0] {
    cell {
      lassign $arguments name master
      new_inst $master $name
    }
    register {
      # New flops are scan flops, as the base's are after scan_replace.
      lassign $arguments name master
      regsub {^sg13g2_df} $master sg13g2_sdf master
      lappend registers [new_inst $master $name]
    }
    net {
      lassign $arguments name inst pin
      set net [odb::dbNet_create $block $name]
      [[$block findInst $inst] findITerm $pin] connect $net
    }
    connect {
      lassign $arguments inst pin source
      [[$block findInst $inst] findITerm $pin] connect [source_net $source]
    }
    reconnect {
      lassign $arguments inst pin source
      set term [[find_inst $inst] findITerm $pin]
      set old [$term getNet]
      $term disconnect
      $term connect [source_net $source]
      if {$old ne "NULL"} {
        lappend released [$old getName]
        lappend lost_pin [$old getName]
      }
    }
    remove {
      set inst [find_inst [lindex $arguments 0]]
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [$term isInputSignal]} {
          lappend released [[$term getNet] getName]
        }
      }
      odb::dbInst_destroy $inst
    }
    default {
      utl::error FLW 9182 "patch line not understood: $line"
    }
  }
}
close $patch
set added [dict keys $fresh]

# dead gates
# A released net whose only loads are antenna diodes is dead as well, and
# the diodes go with it.
proc only_diodes {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[[$term getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      return 0
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}
set removed {}
while {[llength $released]} {
  set net [$block findNet [lindex $released 0]]
  set released [lrange $released 1 end]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || ![only_diodes $net]} continue
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_antennanp"} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      continue
    }
    if {![$term isOutputSignal] || [regexp {df|dl|lgcp|sighold} $master] || [[$inst getMaster] isBlock]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend released [[$input getNet] getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 9183 "[llength $added] instances added, [llength $removed] removed"

# placement
# Each new cell starts at the mean of the cells it connects to, in a few
# rounds so that cells between new cells settle too. Base cells that a new
# cell drives are left out, so that a gate stays beside its inputs and a
# launch buffer (below) drives the wire to a far base load.
set settled [dict create]
proc neighbours {inst} {
  global settled
  set points {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$term getMTerm] eq "NULL"} continue
    if {[[$term getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
    set output [$term isOutputSignal]
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$output && ![dict exists $::fresh $neighbour]} continue
      if {$neighbour ne $inst && (![dict exists $::fresh $neighbour] || [dict exists $settled $neighbour])} {
        lappend points [$neighbour getLocation]
      }
    }
    if {$output} continue
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
  }
  return $points
}
set path_ends [dict create]
proc mean_placement {} {
  global added settled path_ends path_weight
  for {set round 0} {$round < 6} {incr round} {
    foreach inst $added {
      set points [neighbours $inst]
      if {![llength $points]} continue
      if {[dict exists $path_ends $inst]} {
        foreach end [dict get $path_ends $inst] {
          lappend points {*}[lrepeat $path_weight [place_of $end]]
        }
      }
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
      dict set settled $inst 1
    }
  }
}
proc place_of {end} {
  return [expr {[llength $end] == 2 ? $end : [$end getLocation]}]
}
mean_placement

# functional constraints as sign-off reads them
unset -nocomplain ::env(PEC_FLOW)
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/pec_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# path placement
# The mean placement ignores timing. In the clamp revision on route_8 it drew
# the saturation compare eco_clamp_33 294 um east, towards its other inputs,
# so the path to handover_word[14] ran there and back, and its last two gates
# drove 47 fF and 46 fF. The placement is therefore run again with the driver
# of the worst input and the worst load of every new gate within
# placement_slack of failing counted path_weight times (the worst load only
# if it is a new cell). Placing such gates
# on the midpoint of those two alone was tried and was worse (-0.883 ns after
# repair), since the gate then left its other loads, and the base nets that
# feed it, far behind.
set placement_slack 0.5
set path_weight 4
proc least_slack {objects} {
  set worst ""
  set least 1e30
  foreach object $objects {
    set slack [get_property $object slack_max]
    if {[string is double -strict $slack] && $slack < $least} {
      set worst $object
      set least $slack
    }
  }
  return $worst
}
# the instance of the pin of least slack, or the place of a port
proc path_end {pins ports} {
  set end [least_slack [concat $pins $ports]]
  if {$end eq ""} {
    return ""
  }
  if {[lsearch -exact $ports $end] >= 0} {
    set box [[sta::sta_to_db_port $end] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return [sta::sta_to_db_inst [get_cells -of_objects $end]]
}
foreach inst $added {
  if {[lsearch -exact $registers $inst] >= 0} continue
  set cell [get_cells [$inst getName]]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set slack [get_property $output slack_max]
  if {![string is double -strict $slack] || $slack >= $placement_slack} continue
  set input [least_slack [get_pins -of_objects $cell -filter "direction == input"]]
  if {$input eq ""} continue
  set in_net [get_nets -of_objects $input]
  set driver [path_end [get_pins -quiet -of_objects $in_net -filter "direction == output"] \
    [get_ports -quiet -of_objects $in_net -filter "direction == input"]]
  set out_net [get_nets -of_objects $output]
  set new_loads [lmap pin [get_pins -quiet -of_objects $out_net -filter "direction == input"] {
    expr {[dict exists $fresh [sta::sta_to_db_inst [get_cells -of_objects $pin]]] ? $pin : [continue]}
  }]
  set load [path_end $new_loads {}]
  if {$driver eq ""} continue
  dict set path_ends $inst [concat [list $driver] [expr {$load eq "" ? {} : [list $load]}]]
}
mean_placement
utl::info FLW 9192 "[dict size $path_ends] new gates drawn to their worst path"

# New flops beside the new gate that drives their data input
# The mean placement puts a new flop between its data input and the loads of
# its output. In the clamp revision on p17 update_path.updater.clamp_event
# stood between its compare and the sticky bit in core_config, 700 um away,
# and its last gate eco_clamp_101 (sg13g2_a21oi_2) drove 75 fF at 0.45 ns,
# the worst path of the patch session's estimate (-0.048 ns). Such a flop
# moves beside the new gate that drives its D pin; its output then has the
# whole cycle for the wire, on a net of new cells that the repair can buffer.
set flops_moved 0
foreach flop $registers {
  set term [$flop findITerm D]
  set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  if {$net eq "NULL"} continue
  set source [$net getFirstOutput]
  if {$source eq "NULL" || ![dict exists $fresh [$source getInst]] || [lsearch -exact $registers [$source getInst]] >= 0} continue
  $flop setLocation {*}[[$source getInst] getLocation]
  incr flops_moved
}
utl::info FLW 9211 "$flops_moved new flops beside the gates that drive their data"

set fanout_limit 8
set one_size_limit 4
set twins {sg13g2_nand3_1 sg13g2_and3_2 sg13g2_nand4_1 sg13g2_and4_2}
# wide nets of new gates
# A new gate of more than fanout_limit loads, all of them new cells, is
# cloned once for every further group of at most fanout_limit loads
# (one_size_limit for the kit's one-size gates below), each clone at its
# group's centre, when every input net of the gate has a new driver and room
# for the clones. In the clamp revision on p17 the resizer
# buffered the select eco_clamp_38 (sg13g2_inv_2, 14 loads) as a chain of
# three buffers, 0.37 ns on the path to handover_word[13] that missed setup
# by 0.090 ns after the first post-route round (run eco_p17, late-change
# record); cloned, the patch session's estimate through the new cells went
# from -0.163 to -0.119 ns, and with the one-size select eco_clamp_29
# (sg13g2_nand3_1, 12 loads) in three copies instead of the twin below, to
# -0.072 ns.
proc new_driver {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [dict exists $::fresh [$driver getInst]]}]
}
proc clone_wide_gates {} {
  global fresh registers fanout_limit one_size_limit twins
  set block [ord::get_db_block]
  set cloned_gates 0
  foreach inst [dict keys $fresh] {
    if {[lsearch -exact $registers $inst] >= 0 || [string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}}]
    if {[llength $outputs] != 1} continue
    set net [[lindex $outputs 0] getNet]
    if {[llength [$net getBTerms]]} continue
    set loads {}
    set base_load 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      if {![dict exists $fresh [$term getInst]]} {
        set base_load 1
      }
      lappend loads [list {*}[[$term getInst] getLocation] $term]
    }
    if {$base_load || [llength $loads] <= $fanout_limit} continue
    set master [[$inst getMaster] getName]
    set limit [expr {[dict exists $twins $master] ? $one_size_limit : $fanout_limit}]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set inputs {}
    set room 1
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
      set input [$term getNet]
      set input_loads 0
      foreach other [$input getITerms] {
        if {[$other isInputSignal]} {
          incr input_loads
        }
      }
      if {![new_driver $input] || $input_loads + $groups - 1 > $fanout_limit} {
        set room 0
      }
      lappend inputs [[$term getMTerm] getName] $input
    }
    if {!$room} continue

    set name [$inst getName]
    set output_pin [[[lindex $outputs 0] getMTerm] getName]
    set loads [lsort -integer -index 0 $loads]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      if {$group == 0} {
        set clone $inst
        set clone_net $net
      } else {
        set clone [new_inst $master ${name}_clone$group]
        set clone_net [odb::dbNet_create $block ${name}_clone${group}_net]
        dict for {pin input} $inputs {
          [$clone findITerm $pin] connect $input
        }
        [$clone findITerm $output_pin] connect $clone_net
      }
      set x 0
      set y 0
      foreach member $members {
        lassign $member member_x member_y term
        set x [expr {$x + $member_x}]
        set y [expr {$y + $member_y}]
        if {$group} {
          $term disconnect
          $term connect $clone_net
        }
      }
      $clone setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    }
    utl::info FLW 9204 "$name: $master with [llength $loads] loads, now $groups copies"
    incr cloned_gates
  }
  return $cloned_gates
}
set cloned_gates [clone_wide_gates]
set added [dict keys $fresh]
utl::info FLW 9205 "$cloned_gates new gates cloned by their loads"

# wide nets of one-size gates
# The kit has its nand3 and nand4 in one size only. The clamp select, a
# sg13g2_nand3_1, drives 12 gates of the output muxes, and in the patch session
# of run eco_repair_h20 the repair hung a buf_4 and a buf_8 behind it: 0.795 ns
# from the select's inputs to the muxes, on the path that missed setup by
# 0.285 ns. Such a gate with more than fanout_limit loads is therefore
# replaced by its non-inverting twin at size 2, which drives one inverter for
# every group of at most fanout_limit loads, placed at the group's centre,
# where its inputs have no room for clones (above).
# The repair can size all of them, since their nets reach new cells only.
set split_gates 0
foreach inst [dict keys $fresh] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue
  set net [[$inst findITerm Y] getNet]
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads [list {*}[[$term getInst] getLocation] $term]
    }
  }
  if {[llength $loads] <= $fanout_limit || [llength [$net getBTerms]]} continue

  set name [$inst getName]
  set location [$inst getLocation]
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend inputs [[$term getMTerm] getName] [$term getNet]
    }
  }
  dict unset fresh $inst
  odb::dbInst_destroy $inst
  set twin [new_inst [dict get $twins $master] $name]
  $twin setLocation {*}$location
  dict for {pin input} $inputs {
    [$twin findITerm $pin] connect $input
  }
  [$twin findITerm X] connect $net

  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set inverter [new_inst sg13g2_inv_4 ${name}_drive$group]
    set drive_net [odb::dbNet_create $block ${name}_drive${group}_net]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $drive_net
    set x 0
    set y 0
    foreach member $members {
      lassign $member member_x member_y term
      set x [expr {$x + $member_x}]
      set y [expr {$y + $member_y}]
      $term disconnect
      $term connect $drive_net
    }
    $inverter setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
  }
  utl::info FLW 9200 "$name: $master with [llength $loads] loads, now [dict get $twins $master] and $groups inverters"
  incr split_gates
}
set added [dict keys $fresh]
utl::info FLW 9201 "$split_gates one-size gates split by their loads"

# taps on held nets
# A base net that gains new loads far from its driver stays held in the
# repair below, since it has base loads. In the clamp revision on route_6 the
# address decode _260619_ (a sg13g2_nor4_2 behind axil_awaddr[8]) so drove
# 309 fF at 4.0 ns slew out to the clear logic of the new status bit, and a
# cfg_clk clock-gate enable of the register file missed setup by 1.832 ns
# (run record late_change_eco). New loads more than tap_reach from the
# driver move behind a new buffer beside it, whose net the repair can size
# and buffer; the base net gains one pin beside its driver.
#
# The same is done where the new loads take a base net over fanout_limit,
# because the held net cannot be repaired. On build h60 the clamp hung 12 new
# loads on _238708_ (15 in all), and one each on three base nets that already
# had 8. Where the base net is full, the tap also takes over the base loads
# of most setup slack that are needed to bring it back to the limit.
proc setup_slack {term} {
  set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  set slack [expr {$pin eq "" ? "" : [get_property $pin slack_max]}]
  return [expr {[string is double -strict $slack] ? $slack : 1e30}]
}
set tap_reach [expr {100 * [$block getDbUnitsPerMicron]}]
set taps 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set new_loads {}
  set base_loads {}
  set loads 0
  set driver ""
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal]} {
      set driver [expr {[dict exists $fresh $inst] ? "fresh" : [$inst getLocation]}]
    } elseif {[$term isInputSignal]} {
      incr loads
      if {![dict exists $fresh $inst]} {
        lappend base_loads $term
      } elseif {[[$term getMTerm] getName] ni {CLK RESET_B SCE SCD}} {
        lappend new_loads $term
      }
    }
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    set driver [list [$box xMin] [$box yMin]]
  }
  if {![llength $new_loads] || ![llength $base_loads] || $driver in {"" fresh}} continue
  lassign $driver driver_x driver_y
  set far 0
  foreach term $new_loads {
    lassign [[$term getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $tap_reach} {
      set far 1
    }
  }
  if {!$far && $loads <= $fanout_limit} continue
  set spare [expr {$loads - [llength $new_loads] + 1 - $fanout_limit}]
  if {$spare > 0} {
    set ranked [lsort -real -decreasing -index 0 [lmap term $base_loads {list [setup_slack $term] $term}]]
    foreach entry [lrange $ranked 0 [expr {$spare - 1}]] {
      lappend new_loads [lindex $entry 1]
      lappend lost_pin [$net getName]
    }
  }
  set tap [new_inst sg13g2_buf_4 ${prefix}tap$taps]
  set tap_net [odb::dbNet_create $block ${prefix}tap${taps}_net]
  [$tap findITerm A] connect $net
  [$tap findITerm X] connect $tap_net
  foreach term $new_loads {
    $term disconnect
    $term connect $tap_net
  }
  $tap setLocation $driver_x $driver_y
  utl::info FLW 9190 "[$net getName]: [llength $new_loads] new loads behind ${prefix}tap$taps"
  incr taps
}
set added [dict keys $fresh]
utl::info FLW 9191 "$taps held nets tapped for their new loads"

# A new gate that read a base net had no room for clones above, and its tap
# now gives it a new driver. In the clamp on the base of RTL 3144495 the
# select eco_clamp_33 (14 loads) behind eco_clamp_tap21 was left to the
# repair, which hung a sg13g2_buf_8 and a sg13g2_buf_16 in series behind it,
# 0.32 ns on the path to handover_word[12], which round 1 read at
# -0.045 ns. So the clone step runs again once the taps are in.
set cloned_gates [clone_wide_gates]
set added [dict keys $fresh]
utl::info FLW 9205 "$cloned_gates new gates behind taps cloned by their loads"

# launch buffers for far base loads
# A new gate that drives a base pin keeps that net held, so the repair can
# neither buffer the net nor, for the kit's nand3 and o21ai, size the gate
# up. In the clamp revision on route_8 the mean placement stretched the
# select of handover_word[14] over the 580 um from the compare to the flop:
# eco_clamp_52 (sg13g2_nand3_1) drove 46 fF and the mux eco_clamp_51
# (sg13g2_nand2_2, its largest size) 44 fF at 0.6 ns and 0.4 ns, and the path
# missed setup by 0.709 ns. A buffer at the far load was tried too, but the
# resizer buffers a single-load net only for slew or capacitance, never for
# delay, and the path came out at -0.855 ns. So the gates stay beside their
# inputs (placement above), and base loads more than tap_reach away move
# behind a new sg13g2_buf_8 beside the gate, which drives the long wire.
set launches 0
# a master of which the kit has no other drive strength
proc one_size {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> stem size]} {
    return 0
  }
  foreach other {1 2 4 8 16} {
    if {$other != $size && [[ord::get_db] findMaster ${stem}_$other] ne "NULL"} {
      return 0
    }
  }
  return 1
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "NULL" || ![dict exists $fresh $driver] || [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] driver_x driver_y
  set far_loads {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || [dict exists $fresh $inst]} continue
    if {[[$term getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $tap_reach} {
      lappend far_loads $term
    }
  }
  if {![llength $far_loads]} continue
  # The gate itself moves beside the new gate that drives its worst input,
  # when the kit has that driver in one size only, so that the launch
  # buffer, not that driver, drives the wire out to the far loads. In the
  # clamp revision on p17 the mux eco_clamp_56 of handover_word[15], drawn
  # west by the flop's own output, left its compare eco_clamp_57
  # (sg13g2_nand3b_1, one size) 0.63 ns on a 50 fF wire, the worst path of
  # the patch session's estimate (-0.072 ns, then -0.048 ns with the move).
  # Moved beside drivers of any size, the rounding's gates read 0.022 ns
  # worse at that estimate than without the move.
  set input [least_slack [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == input"]]
  if {$input ne ""} {
    set source [path_end [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] {}]
    if {[llength $source] == 1 && [dict exists $fresh $source] && [one_size [[$source getMaster] getName]]} {
      lassign [$source getLocation] driver_x driver_y
      $driver setLocation $driver_x $driver_y
      utl::info FLW 9212 "[$driver getName] beside [$source getName], the one-size driver of its worst input"
      set far_loads {}
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || [dict exists $fresh $inst]} continue
        if {[[$term getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
        lassign [$inst getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $tap_reach} {
          lappend far_loads $term
        }
      }
      if {![llength $far_loads]} continue
    }
  }
  set launch [new_inst sg13g2_buf_8 ${prefix}launch$launches]
  set launch_net [odb::dbNet_create $block ${prefix}launch${launches}_net]
  [$launch findITerm A] connect $net
  [$launch findITerm X] connect $launch_net
  foreach term $far_loads {
    $term disconnect
    $term connect $launch_net
    utl::info FLW 9195 "[[$term getInst] getName]/[[$term getMTerm] getName] behind ${prefix}launch$launches"
  }
  $launch setLocation $driver_x $driver_y
  incr launches
}
set added [dict keys $fresh]
utl::info FLW 9196 "$launches launch buffers for far base loads"

# clock, reset and scan of new flops
# A new flop takes the clock leaf and reset net of the nearest base flop
# whose pin goes back to the same root, so the tree stays as it is, and
# joins the scan chain just ahead of that flop. A flop on a reset tree looks
# first among the flops on the same reset root. When it did not,
# update_path.updater.clamp_event kept the root net of the core reset as the
# patch gives it, 630 um from its driver, and the core reset missed recovery
# in the shift mode by 0.831 ns. The scan link to the base flop goes through
# a buffer of its own, because the base flop's SCD would otherwise hold the
# new flop's Q net in the repair. In the clamp revision on route_8 the hold
# miss of -0.066 ns from regfile.clear_toggle[2] (cfg_clk) to
# core_config.clear_seen[2] (core_clk) could then not be repaired.
#
# A leaf that already drives fanout_limit sinks is passed over: on build h60
# three of the clamp's four new flops took leaves with 8 sinks, each a fanout
# miss at sign-off. So is a flop whose scan-enable or reset net is full: on
# p17, with clamp_event beside its compare (above), the flop chosen had a
# scan enable of 8 loads, and the patch session read a fanout miss on it.
proc root {net} {
  while {1} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}
proc sinks {net} {
  return [expr {[$net getITermCount] - 1}]
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set scan_links 0
foreach flop $registers {
  set clock_root [root [[$flop findITerm CLK] getNet]]
  set reset_net [[$flop findITerm RESET_B] getNet]
  set reset_root [expr {$reset_net eq "NULL" ? "NULL" : [root $reset_net]}]
  set best NULL
  foreach same_reset {1 0} {
    foreach inst [$block getInsts] {
      if {$inst eq $flop || [lsearch -exact $registers $inst] >= 0} continue
      if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
      if {[root [[$inst findITerm CLK] getNet]] ne $clock_root} continue
      if {[sinks [[$inst findITerm CLK] getNet]] >= $fanout_limit} continue
      set inst_enable [[$inst findITerm SCE] getNet]
      if {$inst_enable eq "NULL" || [sinks $inst_enable] >= $fanout_limit} continue
      set inst_reset [[$inst findITerm RESET_B] getNet]
      if {$reset_root ne "NULL" && $inst_reset ne "NULL" && [sinks $inst_reset] >= $fanout_limit} continue
      if {$same_reset} {
        set inst_reset [[$inst findITerm RESET_B] getNet]
        if {$reset_root eq "NULL" || $inst_reset eq "NULL" || [root $inst_reset] ne $reset_root} continue
      }
      if {$best eq "NULL" || [distance $inst $flop] < [distance $best $flop]} {
        set best $inst
      }
    }
    if {$best ne "NULL"} break
  }
  if {$best eq "NULL"} {
    utl::error FLW 9184 "no base flop on the clock of [$flop getName]"
  }
  [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
  set best_reset [[$best findITerm RESET_B] getNet]
  if {$reset_root ne "NULL" && [root $best_reset] eq $reset_root} {
    [$flop findITerm RESET_B] connect $best_reset
  }
  [$flop findITerm SCE] connect [[$best findITerm SCE] getNet]
  [$flop findITerm SCD] connect [[$best findITerm SCD] getNet]
  lappend lost_pin [[[$best findITerm SCD] getNet] getName]
  set scan [new_inst sg13g2_buf_1 ${prefix}scan$scan_links]
  [$scan findITerm A] connect [output_net $flop Q]
  [$scan findITerm X] connect [odb::dbNet_create $block ${prefix}scan${scan_links}_net]
  [$best findITerm SCD] connect [[$scan findITerm X] getNet]
  $scan setLocation {*}[$best getLocation]
  utl::info FLW 9185 "[$flop getName] on [[[$flop findITerm CLK] getNet] getName], scan ahead of [$best getName]"
  incr scan_links
}
set added [dict keys $fresh]

# legalise the new cells only
# Base cells that the repair resized stay free to move, since a larger cell
# can overlap its neighbours.
proc legalise_new_cells {} {
  global base_status base_place
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_status $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [[$inst getMaster] getName] eq [lindex [dict get $base_place $name] 0]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_status $name]} {
      $inst setPlacementStatus [dict get $base_status $name]
    }
  }
  check_placement -verbose
}
legalise_new_cells

# base buffers on the new paths
# The base's repairs left buffers that now only add delay. On the base of
# RTL b75f571 ten sg13g2_buf_1 in series, rebuffer50651 to rebuffer50660,
# stood side by side ahead of the rounding's tap and took 1.04 ns of a path
# that then missed by 0.367 ns at sign-off, and single sg13g2_buf_1 cells
# with one or two loads a few microns away took 0.16 to 0.21 ns each on the
# next worst. A base buffer on a path through new cells within buffer_margin
# of failing is taken out, and its loads move to the net that fed it, when
# they are at most buffer_loads pins within buffer_reach of that net's
# driver. Along a chain each buffer is judged against the driver that is
# left, so a last buffer that drives a long wire stays.
proc path_drivers {end} {
  set drivers {}
  set pins [[$end path] pins]
  if {[lindex $pins 0] eq [$end pin]} {
    set pins [lreverse $pins]
  }
  foreach pin $pins {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    lappend drivers [sta::sta_to_db_inst [$pin instance]]
  }
  return $drivers
}
proc signal_loads {net} {
  return [lmap term [$net getITerms] {
    expr {[$term isInputSignal] && [[[$term getInst] getMaster] getName] ne "sg13g2_antennanp" ? $term : [continue]}
  }]
}
proc new_paths {margin} {
  estimate_parasitics -placement
  set outputs [get_pins -quiet -of_objects [get_cells $::prefix*] -filter "direction == output"]
  return [find_timing_paths -through $outputs -path_delay max -group_path_count 20000 -endpoint_path_count 10 \
    -unique_paths_to_endpoint -slack_max $margin]
}
set buffer_margin 0.3
set buffer_reach [expr {30 * [$block getDbUnitsPerMicron]}]
set buffer_loads 4
set candidates {}
foreach end [new_paths $buffer_margin] {
  foreach inst [path_drivers $end] {
    if {![dict exists $fresh $inst] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend candidates [$inst getName]
    }
  }
}
set base_buffers 0
foreach name [lsort -unique $candidates] {
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} continue
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] in {POWER GROUND CLOCK} ||
      [llength [$output getBTerms]] || [llength [$input getBTerms]]} continue
  set source [$input getFirstOutput]
  if {$source eq "NULL"} continue
  set loads [signal_loads $output]
  if {![llength $loads] || [llength $loads] > $buffer_loads} continue
  lassign [[$source getInst] getLocation] source_x source_y
  set reach 0
  foreach term $loads {
    lassign [[$term getInst] getLocation] x y
    set reach [expr {max($reach, abs($x - $source_x) + abs($y - $source_y))}]
  }
  if {$reach > $buffer_reach} continue
  foreach term [$output getITerms] {
    if {[$term isInputSignal]} {
      $term disconnect
      $term connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  lappend removed $name
  lappend lost_pin [$input getName]
  incr base_buffers
  utl::info FLW 9213 [format "%s removed, its %d loads %.0f um from %s" $name [llength $loads] \
    [expr {double($reach) / [$block getDbUnitsPerMicron]}] [[$source getInst] getName]]
}
utl::info FLW 9214 "$base_buffers base buffers on new paths removed"

# base gates on the new paths
# Every base gate on a path through new cells within size_margin of failing
# may be resized by the repair below, while its nets stay held. The paths
# are the worst ones to each endpoint, and the worst one through each input
# of a new cell that a base cell drives. On the base
# of RTL b75f571 the clamp's worst path ran ahead of its tap through
# place45857 and place45856, two sg13g2_buf_1 driving six and four loads at
# 0.31 and 0.26 ns.
set size_margin 0.3
set sizable [dict create]
proc size_candidates {ends} {
  foreach end $ends {
    foreach inst [path_drivers $end] {
      if {[dict exists $::fresh $inst] || [[$inst getMaster] isBlock]} continue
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
size_candidates [new_paths $size_margin]
foreach inst [dict keys $fresh] {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set source [$net getFirstOutput]
    if {$source eq "NULL" || [dict exists $fresh [$source getInst]]} continue
    set pin [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
    if {$pin eq ""} continue
    size_candidates [find_timing_paths -through $pin -path_delay max -group_path_count 1 \
      -endpoint_path_count 1 -slack_max $size_margin]
  }
}
utl::info FLW 9215 "[dict size $sizable] base gates on new paths open to sizing"

# repair of the new cells
# Every base cell is dont_touch, and so is every net that reaches no new cell
# other than by its clock, reset or scan enable, so the resizer can size only
# new cells and buffer only their nets. The clock, reset and scan-enable trees
# stay as built. A net that also has a base cell among its loads is held too,
# because the resizer stops with RSZ-3006 when a buffer it inserts would take
# a dont_touch load.
# Base antenna diodes on a net whose other loads are all new would hold it,
# so they are removed, and the ECO route repairs antennas again. In a trial
# of the clamp on the base of RTL b75f571, _243379_ (a sg13g2_nor2_1) kept
# its diode and drove 98 fF at 1.02 ns to its one load, eco_clamp_55.
set diodes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} continue
  set new_load 0
  set base_load 0
  set net_diodes {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && ![dict exists $fresh $inst]} {
      lappend net_diodes $inst
    } elseif {[dict exists $fresh $inst]} {
      set new_load 1
    } else {
      set base_load 1
    }
  }
  if {!$new_load || $base_load || ![llength $net_diodes]} continue
  foreach inst $net_diodes {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    incr diodes
  }
  lappend lost_pin [$net getName]
}
utl::info FLW 9216 "$diodes base diodes removed from nets of new loads"

set free_nets [dict create]
foreach inst $added {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$term getMTerm] getName] in {CLK RESET_B SCE}} continue
    dict set free_nets $net 1
  }
}
foreach net [dict keys $free_nets] {
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && ![dict exists $fresh [$term getInst]]} {
      dict unset free_nets $net
      break
    }
  }
}
utl::info FLW 9188 "[dict size $free_nets] nets open to the repair"
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $fresh $inst] && ![dict exists $sizable $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $free_nets $net] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

# base pins on the free nets, to count those the repair moves to a new net
set base_pins {}
dict for {net unused} $free_nets {
  foreach term [$net getITerms] {
    if {![dict exists $fresh [$term getInst]]} {
      lappend base_pins [list [[$term getInst] getName] [[$term getMTerm] getName] [$net getName]]
    }
  }
}

estimate_parasitics -placement
# Paths through new cells include those from and to the new flops.
set new_flops [lmap flop $registers {get_cells [$flop getName]}]
set through [get_pins -quiet -of_objects [concat [get_cells ${prefix}*] $new_flops] -filter "direction == output"]
proc report_mode {label} {
  set slack {}
  foreach {delay corner} {max slow min fast} {
    set least Inf
    foreach option {-through -to} objects [list $::through $::new_flops] {
      if {![llength $objects]} continue
      set paths [find_timing_paths $option $objects -path_delay $delay -corner $corner -sort_by_slack]
      if {[llength $paths]} {
        set least [expr {min($least, [get_property [lindex $paths 0] slack])}]
      }
    }
    lappend slack $least
  }
  set file $::env(REPORTS_DIR)/eco_[string map {" " _} $label].rpt
  report_checks -through $::through -path_delay max -fields {cap slew fanout} -digits 3 \
    > [file rootname $file]_setup.rpt

  # sta::max_fanout_violation_count crashes on this database, so the report is counted
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set count [dict create slew 0 capacitance 0 fanout 0]
  set section ""
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    regexp {^max (slew|capacitance|fanout)} $line -> section
    if {$section ne "" && [string match *VIOLATED* $line]} {
      dict incr count $section
    }
  }
  close $channel
  utl::info FLW 9187 [format "%s: setup %.3f ns (slow), hold %.3f ns (fast), through new cells %.3f and %.3f ns,\
 slew %d, capacitance %d, fanout %d" $label [worst_slack -max -corner slow] [worst_slack -min -corner fast] \
    {*}$slack {*}[dict values $count]]
  return $slack
}
report_mode "func before repair"

# The two smallest buffers stay out, as in the post-route repair, since the
# estimate counts no vias. The delay cells are kept for hold repair alone.
set_dont_use $::env(DONT_USE_CELLS)
set delay_cells [get_lib_cells {*/sg13g2_dlygate4sd*}]
set_dont_use [concat [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2}] $delay_cells]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
# Pin swaps and clones reconnect inputs, which odb refuses on a dont_touch net
# (ODB-0372), so both are left out.
set before_setup [dict create]
foreach inst [$block getInsts] {
  dict set before_setup [$inst getName] 1
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose

# buffer chains of the setup repair
# Setup repair can string its own buffers in series, each the single load of
# the one before. In the rounding revision on route_8 eleven sg13g2_buf_8
# stood between _236969_ and eco_rounding_45 at 0.1 ns each, on a path that
# then missed by 0.100 ns. Each chain is cut back to its first buffer, and
# the repair runs once more, sizing only.
proc repair_buffer {inst} {
  return [expr {![dict exists $::before_setup [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}
set chained [dict create]
foreach inst [$block getInsts] {
  if {![repair_buffer $inst]} continue
  set net [[$inst findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [repair_buffer [$driver getInst]] && [$net getITermCount] == 2} {
    dict set chained [$inst getName] 1
  }
}
utl::info FLW 9197 "[dict size $chained] buffers of the setup repair removed from chains"
if {[dict size $chained]} {
  # The incremental router stopped with GRT-0703 when remove_buffers took a
  # chain of six such buffers on the clamp_event path (trial on p17 with the
  # clones above), so the nets changed so far are routed first, and the
  # incremental route starts again after the removal.
  global_route -end_incremental
  remove_buffers {*}[dict keys $chained]
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffering -verbose
}
# wire buffers on long one-load nets
# The setup repair rebuffers only a driver of more than one load, so a new
# gate that comes in one size or is at its largest keeps a long wire to a
# single load (eco_clamp_71 to eco_clamp_70 in the clamp on the base of RTL
# 3144495, 287 um). Each such net still within the margin after the repair
# gets a sg13g2_buf_8 beside its driver, and the repair sizes once more. So
# does a base gate open to sizing whose only load is now a far new cell
# (_243379_, a sg13g2_nor2_1, drove 98 fF at 1.02 ns to eco_clamp_55 in a
# trial of the clamp on the base of RTL b75f571).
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
set wire_margin 0.1
set wire_buffers 0
foreach inst [$block getInsts] {
  set base [dict exists $base_status [$inst getName]]
  if {$base && ![dict exists $sizable $inst]} continue
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] || (!$base && ![largest_size $master])} continue
  foreach driver [$inst getITerms] {
    set net [$driver getNet]
    if {![$driver isOutputSignal] || $net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set loads [signal_loads $net]
    if {[llength $loads] != 1} continue
    lassign [$inst getLocation] x y
    lassign [[[lindex $loads 0] getInst] getLocation] load_x load_y
    if {abs($x - $load_x) + abs($y - $load_y) <= $tap_reach} continue
    set slack [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] slack_max]
    if {![string is double -strict $slack] || $slack >= $wire_margin} continue
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name wire_buffer -net_name wire_buffer_net
    incr wire_buffers
  }
}
utl::info FLW 9206 "$wire_buffers long one-load nets of new gates buffered"
if {$wire_buffers} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffering -verbose
}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
legalise_new_cells
report_mode "func after repair"

# The shift mode is timed in flow/eco_shift.tcl, a session of its own, since
# the port budgets of sign-off's sdc.tcl cannot be read twice in one session.

foreach object $held {
  $object setDoNotTouch 0
}

# added, moved and reconnected instances
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $base_status [$inst getName]]} {
    lappend added $inst
  }
}
set moved 0
set changed_base {}
dict for {name place} $base_place {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [list [[$inst getMaster] getName] [$inst getLocation]] ne $place} {
    incr moved
    lappend changed_base $inst
  }
}
set reconnected 0
foreach pin $base_pins {
  lassign $pin name terminal net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set now [[$inst findITerm $terminal] getNet]
  if {$now eq "NULL" || [$now getName] ne $net} {
    incr reconnected
  }
}
utl::info FLW 9188 "[llength $added] instances added, $moved base instances moved or resized,\
 $reconnected base pins moved to new nets"
set report [open $::env(RESULTS_DIR)/eco_instances.txt w]
foreach inst $added {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $report "removed $name"
}
foreach inst $changed_base {
  lassign [dict get $base_place [$inst getName]] master location
  if {[[$inst getMaster] getName] ne $master} {
    puts $report "resized [$inst getName] $master [[$inst getMaster] getName]"
  }
  if {[$inst getLocation] ne $location} {
    puts $report "moved [$inst getName]"
  }
}
close $report
if {[llength $added] + $moved > 300} {
  utl::error FLW 9189 "[expr {[llength $added] + $moved}] instances added or moved, more than 300"
}

# new wires for every net of a new cell, and every net that lost a pin
set touched [dict create]
foreach inst $added {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach inst $changed_base {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $lost_pin {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 9186 "[dict size $touched] nets to route again"
global_route -end_incremental

# fillers before detailed routing, as in the flow
filler_placement $::env(FILL_CELLS)
check_placement -verbose

write_db $::env(RESULTS_DIR)/eco_placed.odb
