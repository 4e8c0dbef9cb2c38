# Functional ECO: the repaired patch timed in the scan shift mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/eco_placed.odb
source $::env(LAYER_PARASITICS_FILE)

# shift constraints as sign-off reads them
unset -nocomplain ::env(PEC_FLOW)
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/pec_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# new cells, repair buffers included, from the patch session's list
set new_cells {}
set channel [open $::env(RESULTS_DIR)/eco_instances.txt]
foreach line [split [read $channel] \n] {
  set fields [split $line " "]
  if {[lindex $fields 0] eq "added"} {
    lappend new_cells [lindex $fields 1]
  }
}
close $channel
set new_cells [get_cells $new_cells]
set through [get_pins -of_objects $new_cells -filter "direction == output"]
set new_flops {}
foreach cell $new_cells {
  if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
    lappend new_flops $cell
  }
}

proc new_cell_slack {delay corner} {
  set least Inf
  foreach option {-through -to} objects [list $::through $::new_flops] {
    if {![llength $objects]} continue
    set paths [find_timing_paths $option $objects -path_delay $delay -corner $corner -sort_by_slack]
    if {[llength $paths]} {
      set least [expr {min($least, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $least
}

set new_hold Inf
foreach corner {slow fast} {
  set setup [new_cell_slack max $corner]
  set hold [new_cell_slack min $corner]
  set new_hold [expr {min($new_hold, $hold)}]
  utl::info FLW 9193 [format "shift after repair, %s: setup %.3f ns, hold %.3f ns, through new cells %.3f and %.3f ns" \
    $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] $setup $hold]
}
report_checks -through $through -path_delay min -group_path_count 3 -fields {cap slew fanout} -digits 3 \
  > $::env(REPORTS_DIR)/eco_shift_hold.rpt

# Only the new cells are held to shift hold, since the base's own paths are
# the post-route stage's. PEC_ECO_SHIFT_HOLD_MARGIN raises the bar, to see
# the check fail.
set hold_margin [expr {[info exists ::env(PEC_ECO_SHIFT_HOLD_MARGIN)] ? $::env(PEC_ECO_SHIFT_HOLD_MARGIN) : 0.0}]
if {$new_hold < $hold_margin} {
  utl::error FLW 9194 [format "shift hold through new cells %.3f ns, below %.3f ns" $new_hold $hold_margin]
}
