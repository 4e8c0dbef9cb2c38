# Bad input for scripts/scan_shift.sh: the scan input of the 700th register of
# core chain 3 tied low. The check must fail on scan_out[3].

set block [ord::get_db_block]
set victim [lindex [lindex [trace_chain "scan_out\[3\]"] 0] 699]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
    set low [[$inst findITerm L_LO] getNet]
    break
  }
}
set scan_input [$victim findITerm SCD]
$scan_input disconnect
$scan_input connect $low
