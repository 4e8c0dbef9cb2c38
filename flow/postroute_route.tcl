# Post-route repair: route the changed nets again

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(PEC_POSTROUTE_IN)
set block [ord::get_db_block]
set work $::env(PEC_POSTROUTE_WORK)

proc read_names {file} {
  set channel [open $file]
  set names [lsort -unique [split [string trim [read $channel]] \n]]
  close $channel
  return $names
}
set nets {}
foreach name [read_names $work/nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend nets $net
  }
}
utl::info FLW 9163 "[llength $nets] nets changed"

# new wires for every changed net
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

detailed_route -output_drc $::env(REPORTS_DIR)/postroute_drc.rpt -verbose 1

# antenna rounds, fillers still out
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas]} break
  if {![repair_antennas -ratio_margin 10]} break
  detailed_route -output_drc $::env(REPORTS_DIR)/postroute_drc_antenna_$round.rpt -verbose 1
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/postroute_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
