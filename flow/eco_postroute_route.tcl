# Route session of a revision's post-route round: the base's session
# (flow/postroute_route.tcl), with the diode names of flow/antenna_names.tcl
# set at the first call of repair_antennas. The base's session is left as it
# is, so that the base database keeps its key.

set ::pec_flow_dir [file dirname [file normalize [info script]]]
rename repair_antennas pec_stock_repair_antennas
proc repair_antennas {args} {
  rename repair_antennas {}
  rename pec_stock_repair_antennas repair_antennas
  source $::pec_flow_dir/antenna_names.tcl
  return [repair_antennas {*}$args]
}
source $::pec_flow_dir/postroute_route.tcl
