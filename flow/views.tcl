# Hand-off views of a routed database, one corner and one mode a session

source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(PEC_VIEW_CORNER)
set out $::env(PEC_VIEW_DIR)
set views $::env(PEC_VIEWS)

# libraries of this corner alone
# With several corners loaded, a timing model mixes them (the fast view got
# the slow clock-to-output), so each session reads exactly one corner.
set libraries $::env([string toupper [lindex [split $corner _] 0]]_LIB_FILES)
if {[lsearch -glob $libraries */sg13g2_stdcell_$corner.lib] < 0} {
  utl::error FLW 9170 "no standard-cell library of corner $corner in $libraries"
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(PEC_VIEW_ODB)
read_spef $::env(PEC_VIEW_SPEF)

# constraints as sign-off reads them
unset -nocomplain ::env(PEC_FLOW)
set ::clock_tree_built 1
read_sdc $::env(PEC_VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

if {"liberty" in $views} {
  write_timing_model -library_name pec_$corner -cell_name pec $out/pec_$corner.lib
}

if {"sdc" in $views} {
  write_sdc -no_timestamp -digits 4 $out/pec_$::env(PEC_VIEW_MODE).sdc
}

if {"lef" in $views} {
  write_abstract_lef -bloat_occupied_layers $out/pec.lef
}

# Antenna diodes stay in the netlist, because the SPEF holds their pins.
# Without them 1,534 pins go unread and setup reads 11 ps better.
if {"verilog" in $views} {
  set physical [lsearch -all -inline -not [find_physical_only_masters] sg13g2_antennanp]
  write_verilog -remove_cells $physical $out/pec.v
}
