# Functional ECO: detailed route, antenna rounds and the final views

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_placed.odb eco_in.sdc

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1
source [file dirname [info script]]/antenna_names.tcl
source [file dirname [info script]]/antenna_route.tcl
check_antennas
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_final.odb
file copy -force $::env(RESULTS_DIR)/eco_in.sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
