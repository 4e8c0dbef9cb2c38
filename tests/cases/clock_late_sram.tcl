# Bad input for scripts/clock_check.tcl: three delay cells put in front of
# SB0's clock pin, as a tree built without the SRAM would leave it. The check
# must find SB0 clocked late against its read registers.

set block [ord::get_db_block]
set sram [$block findInst sb0.macro]
set clock_pin [$sram findITerm A_CLK]
set net [$clock_pin getNet]
lassign [$sram getLocation] x y
$clock_pin disconnect
for {set stage 0} {$stage < 3} {incr stage} {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] late_clock_$stage]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$stage]
  [$cell findITerm X] connect $net
}
$clock_pin connect $net
