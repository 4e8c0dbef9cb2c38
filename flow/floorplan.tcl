# Macro and pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

# channels and keep-outs, derived in the flow document
set loader_channel 300.0
set wd_gap 60.0
set fine_gap 20.0
set pin_keepout 20.0
set side_keepout 5.0

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp -nocase $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one $master matching /$pattern/, found [llength $found]"
  }
  return [lindex $found 0]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Blocks placement over a box (um), widened to whole sites and rows and cut
# to the core. The legalizer misplaces cells next to a blockage edge that is
# off the site grid.
proc keep_out {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [expr {round(0.48 * $dbu)}]
  set row [expr {round(3.78 * $dbu)}]
  set x1 [expr {max([$core xMin] + int(floor((round($x1 * $dbu) - [$core xMin]) / double($site))) * $site, [$core xMin])}]
  set y1 [expr {max([$core yMin] + int(floor((round($y1 * $dbu) - [$core yMin]) / double($row))) * $row, [$core yMin])}]
  set x2 [expr {min([$core xMin] + int(ceil((round($x2 * $dbu) - [$core xMin]) / double($site))) * $site, [$core xMax])}]
  set y2 [expr {min([$core yMin] + int(ceil((round($y2 * $dbu) - [$core yMin]) / double($row))) * $row, [$core yMax])}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# Places a macro with its lower left corner at (x, y) from the core origin,
# on the site and row grid, and keeps cells off its pin edge and its sides.
proc place_sram {inst x y orient pin_keepout side_keepout} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {[$core xMin] / double($dbu) + floor($x / 0.48) * 0.48}]
  set y [expr {[$core yMin] / double($dbu) + floor($y / 3.78) * 3.78}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  set keepout [dict create west $side_keepout east $side_keepout south $side_keepout north $side_keepout]
  dict set keepout [dict get {R0 south MX north R90 east R270 west} $orient] $pin_keepout
  keep_out [expr {[$box xMin] / double($dbu) - [dict get $keepout west]}] \
    [expr {[$box yMin] / double($dbu) - [dict get $keepout south]}] \
    [expr {[$box xMax] / double($dbu) + [dict get $keepout east]}] \
    [expr {[$box yMax] / double($dbu) + [dict get $keepout north]}]
}

set sb_master RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_master RM_IHPSG13_1P_256x64_c2_bm_bist
set wd_master RM_IHPSG13_2P_512x16_c2_bm_bist
lassign [master_size $sb_master] sb_long sb_short
lassign [master_size $bank_master] bank_long bank_short
lassign [master_size $wd_master] wd_long wd_short

# west end: shot buffers upright, pins facing across the loader channel
# They sit halfway up the core, because everything that leaves the loader
# channel for the band passes above or below SB1.
set sb_south [expr {($core_h - $sb_long) / 2}]
place_sram [find_macro $sb_master {sb_?0}] 0 $sb_south R90 $pin_keepout $side_keepout
place_sram [find_macro $sb_master {sb_?1}] [expr {$sb_short + $loader_channel}] $sb_south R270 $pin_keepout $side_keepout

# working doses upright beside the loader, pins facing the updater in the band
set wd_x [expr {2 * $sb_short + $loader_channel + $wd_gap}]
place_sram [find_macro $wd_master {wd}] $wd_x [expr {($core_h - $wd_long) / 2}] R90 $pin_keepout $side_keepout

# east end: coarse banks on the north and south edges, pins facing each other
# The convolution lanes read and write both banks and the interpolator reads
# them from the west, so every reader reaches the pins without going round a
# macro (run signoff_1: lanes split on both sides of an upright CB0).
set cb_x [expr {$core_w - $bank_long}]
place_sram [find_macro $bank_master {cb_?0}] $cb_x [expr {$core_h - $bank_short}] R0 $pin_keepout $side_keepout
place_sram [find_macro $bank_master {cb_?1}] $cb_x 0 MX $pin_keepout $side_keepout

# middle: fine strips on the north and south edges, pins facing each other
# across the band, centred between the working doses and the coarse banks
set band_west [expr {$wd_x + $wd_short}]
set fine_x [expr {($band_west + $cb_x - 2 * $bank_long - $fine_gap) / 2}]
set fine_x1 [expr {$fine_x + $bank_long + $fine_gap}]
set north_y [expr {$core_h - $bank_short}]
set fb00 [find_macro $bank_master {fb_?00}]
set fb01 [find_macro $bank_master {fb_?01}]
place_sram $fb00 $fine_x $north_y R0 $pin_keepout $side_keepout
place_sram $fb01 $fine_x1 $north_y R0 $pin_keepout $side_keepout
place_sram [find_macro $bank_master {fb_?10}] $fine_x 0 MX $pin_keepout $side_keepout
place_sram [find_macro $bank_master {fb_?11}] $fine_x1 0 MX $pin_keepout $side_keepout

# clock notch
# The core clock enters through the gap between the fine columns, at the
# middle of the north edge. No cell is placed in the gap.
set notch_west [expr {[[$fb00 getBBox] xMax] / double($dbu)}]
set notch_east [expr {[[$fb01 getBBox] xMin] / double($dbu)}]
set north_edge [expr {[[$fb00 getBBox] yMin] / double($dbu)}]
keep_out $notch_west [expr {$north_edge - $pin_keepout}] $notch_east [expr {$core_y + $core_h}]
keep_out $notch_west $core_y $notch_east [expr {$core_y + $bank_short + $pin_keepout}]

# Places ports on one edge in name order, evenly from start to end (um along
# the edge), each on a routing track.
proc place_ports {edge names start end} {
  set die_top [expr {[[[ord::get_db_block] getDieArea] yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[llength $names] == 0} {
    error "floorplan: no ports for the $edge edge"
  }
  set step [expr {($end - $start) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$start + ($index + 0.5) * $step}]
    switch $edge {
      north { place_pin -pin_name $name -layer Metal2 -location [list [expr {round($along / 0.48) * 0.48}] $die_top] -pin_size {0.2 0.8} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer Metal2 -location [list [expr {round($along / 0.48) * 0.48}] 0] -pin_size {0.2 0.8} -force_to_die_boundary }
      west { place_pin -pin_name $name -layer Metal3 -location [list 0 [expr {round($along / 0.42) * 0.42}]] -pin_size {0.8 0.2} -force_to_die_boundary }
    }
    incr index
  }
}

proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
      if {![string match $pattern [$term getName]] || [$term getSigType] in {POWER GROUND}} continue
      $term getName
    }]]
    if {![llength $matched]} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# shot link above the loader channel, corrected link below it
set loader_west [expr {$core_x + $sb_short + 10.0}]
set loader_east [expr {$core_x + $sb_short + $loader_channel - 10.0}]
place_ports north [ports shot_in_*] $loader_west $loader_east
place_ports south [ports shot_out_*] $loader_west $loader_east

# core clock in the notch
set notch_middle [expr {($notch_west + $notch_east) / 2.0}]
place_ports north [ports core_clk] [expr {$notch_middle - 1}] [expr {$notch_middle + 1}]

# AXI4-Lite, its clock and the resets in the north-west corner
set corner_south [expr {$core_y + floor($sb_south / 3.78) * 3.78 + $sb_long + 10.0}]
place_ports west [ports axil_ar* axil_r* cfg_clk core_rst_n cfg_rst_n axil_aw* axil_w* axil_b*] \
  $corner_south [expr {$die_top - 10.0}]

# test ports in the south-west corner
place_ports west [ports scan_en test_mode scan_in* scan_out* scan_cfg_*] 10.0 [expr {$core_y + $sb_south - 10.0}]

# every signal port has a planned edge
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$term getName] has no planned edge"
  }
}

# macro legality
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 9105 "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid || $origin_y % $grid} {
    utl::error FLW 9106 "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90} && ![[$inst getMaster] getSymmetryR90]} {
    utl::error FLW 9107 "macro $name may not be turned upright"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      utl::error FLW 9108 "macro $name overlaps [$other getName]"
    }
  }
}
