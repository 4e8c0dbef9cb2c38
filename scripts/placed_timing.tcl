# Slow-corner setup timing and utilization of a placed database, with
# placement parasitics, for the run records.
# usage: PEC_ODB=build/pec/placed.odb openroad -no_init -exit scripts/placed_timing.tcl
# With PEC_FLOW set, the flow's view is read (scan paths timed, output stages
# held 1.0 ns short); without it, the functional mode as sign-off reads it.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(PEC_ODB)

read_sdc flow/pec_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

# reserve of the two output stages
set stages {
  interpolator {update_path.interpolator.level_fine*/D update_path.interpolator.level_32*/D update_path.interpolator.level_16*/D}
  updater {update_path.updater.upd_wd_wr_data*/D update_path.updater.handover_word*/D update_path.updater.sat_event*/D}
}
foreach {stage patterns} $stages {
  set worst [lindex [find_timing_paths -path_delay max -to [get_pins $patterns] -group_path_count 1] 0]
  puts [format "output stage %s: worst setup slack %.3f ns (reserve 1.0 ns)" $stage [expr {[$worst slack] * 1e9}]]
}

report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {fanout}
