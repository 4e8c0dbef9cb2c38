# Antenna rounds after detailed routing

# The fillers that went in before routing leave a diode no site (DPL-0036 in
# run route_2), so they come out for each round and go back in before the
# router mends the changed nets. Two rounds at most, since each costs a pass
# of the detailed router over the whole block.
for {set round 1} {$round <= 2} {incr round} {
  if {![check_antennas]} break
  remove_fillers
  set inserted [repair_antennas -ratio_margin 10]
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  if {!$inserted} break
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_antenna_$round.rpt -verbose 1
}
