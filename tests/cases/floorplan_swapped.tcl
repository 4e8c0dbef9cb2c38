# Bad input for scripts/check_floorplan.tcl: a shot-link pin moved to the south
# edge, the north-west fine bank turned to face north and signal routing
# allowed up to TopMetal1, with one signal wire there. The check must fail on each.

set block [ord::get_db_block]
set pin [lindex [[$block findBTerm shot_in_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box xMax] [$box getDY]] x1 x2 height
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x1 0 $x2 $height

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp -nocase {fb_?00} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
  }
}

[ord::get_db_block] setMaxRoutingLayer [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]

# a signal wire on TopMetal1
set net [[[$block findBTerm shot_in_valid] getNet] getName]
set wire [odb::dbWire_create [$block findNet $net]]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer TopMetal1] ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 120000 100000
$encoder end
