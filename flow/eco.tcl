# ECO on the routed database: slew, capacitance, setup and hold

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_in.odb eco_in.sdc
set block [ord::get_db_block]

# sign-off view of the constraints
# The flow's view holds the output stages 1.0 ns short. The ECO repairs
# against the functional mode as sign-off times it.
unset -nocomplain ::env(PEC_FLOW)
set ::clock_tree_built 1
read_sdc $::env(PEC_SDC)
set_propagated_clock [all_clocks]

# sign-off's own parasitics of the routed block
# The flow's estimates miss the via resistance that sign-off counts, so
# the ECO times the block on the SPEF files of a sign-off run of it.
# Nets that the repair changes fall back to global-route estimates.
foreach {corner file} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(PEC_SPEF_DIR)/$file.spef
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# state of every instance, to find what the ECO touches
proc signature {inst} {
  set pins [lmap term [$inst getITerms] {
    set net [$term getNet]
    expr {$net eq "NULL" ? [continue] : "[[$term getMTerm] getName]=[$net getName]"}
  }]
  return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [signature $inst]
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# electrical and timing repair
# The nets that the repair changes are timed with estimates that leave out
# the via resistance, so its new buffers are kept strong and setup gets a
# wide margin. In run eco_1 two sg13g2_buf_1 and sg13g2_buf_2 fanout
# buffers drove 176 and 202 fF and took setup from -0.68 to -1.24 ns.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# legalise only what changed
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [dict get $before $name] eq [signature $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# new wires for every net of a changed instance
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [signature $inst]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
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
utl::info FLW 9130 "[dict size $touched] nets to route again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# antenna rounds, with the fillers out as in the flow
for {set round 1} {$round <= 2} {incr round} {
  if {![check_antennas]} break
  if {![repair_antennas -ratio_margin 10]} break
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_antenna_$round.rpt -verbose 1
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
