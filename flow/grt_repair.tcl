# Repair on the global route

# The flow's own repair stops the run when an incremental route ends
# congested. Over the upright SB1 most gcells have no horizontal capacity,
# and in run route_7 the new buffer nets had no way across, though the full
# route had found one around the macro. So a congested incremental route is
# followed by a full route, and only an overflow left after that stops.

proc pec_route_after_repair {label} {
  set report $::env(REPORTS_DIR)/congestion_post_$label.rpt
  file delete -force $report
  log_cmd global_route -start_incremental
  log_cmd detailed_placement
  set overflow 0
  if {[catch {log_cmd global_route -end_incremental -allow_congestion -congestion_report_file $report} message]} {
    utl::warn FLW 9153 "$label: incremental route stopped: $message"
    set overflow 1
  }
  if {[file exists $report]} {
    set channel [open $report]
    incr overflow [regexp -all {violation type} [read $channel]]
    close $channel
  }
  if {$overflow == 0} {
    utl::info FLW 9150 "$label: incremental route without overflow"
    return
  }
  utl::warn FLW 9151 "$label: incremental route left $overflow congested gcells; routing every net again"
  if {[file exists $report]} {
    file rename -force $report $::env(REPORTS_DIR)/congestion_post_${label}_incremental.rpt
  }
  # an overflow left by the full route raises GRT-0116 and stops the stage
  log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $report
  utl::info FLW 9152 "$label: full route without overflow"
}

set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
repair_design_helper
pec_route_after_repair repair_design

# The output stages' reserve is held after routing instead, against
# sign-off's extraction. In run route_7 the estimate here read those paths
# about 1 ns worse than after the tree, and the repair spent half an hour on
# them without moving past -0.742 ns. OpenSTA has no reset_path, so the flow
# SDC's bound is replaced by the full period.
set_max_delay [get_property [get_clocks core_clk] period] -to [get_pins {update_path.interpolator.level_fine*/D
  update_path.interpolator.level_32*/D update_path.interpolator.level_16*/D update_path.updater.upd_wd_wr_data*/D
  update_path.updater.handover_word*/D update_path.updater.sat_event*/D}]

log_cmd estimate_parasitics -global_routing
repair_timing_helper
pec_route_after_repair repair_timing

log_cmd estimate_parasitics -global_routing
source [file join [file dirname [info script]] antenna.tcl]
