# Clock tree, after the tree is built

set block [ord::get_db_block]

# Follows a clock net back through buffers to its port. Returns nothing when
# a clock gate or anything else lies on the way.
proc tree_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# leaf buffers of free-running registers
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} continue
  set registers [lmap term [$output getITerms] {
    set master [[[$term getInst] getMaster] getName]
    expr {[string match sg13g2_*df* $master] && [[$term getMTerm] getName] eq "CLK" ? 1 : [continue]}
  }]
  if {![llength $registers]} continue
  set port [tree_port [[$inst findITerm A] getNet]]
  if {$port ne ""} {
    dict lappend leaves $port $inst
  }
}

# SRAMs on the register tree
# Each SRAM gets a buffer like the leaf buffer of the registers nearest its
# clock pin, driven from the same net, so the SRAM is clocked at their level.
# The first leaf whose driving net still has room under the fanout limit of 8
# is taken.
dict for {name pins} $::macro_clock_pins {
  set inst [$block findInst $name]
  set port [lindex [dict values $pins] 0]
  set box [[$inst findITerm [lindex [dict keys $pins] 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked [lsort -integer -index 0 [lmap leaf [dict get $leaves $port] {
    lassign [$leaf getLocation] leaf_x leaf_y
    list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf
  }]]
  set parent NULL
  foreach item $ranked {
    lassign $item distance leaf
    set candidate [[$leaf findITerm A] getNet]
    if {[llength [$candidate getITerms]] + [llength [$candidate getBTerms]] <= 8} {
      set parent $candidate
      break
    }
  }
  if {$parent eq "NULL"} {
    utl::error FLW 9121 "no leaf of the $port tree has room for $name"
  }

  set label clock_[regsub -all {\W} $name _]
  set buffer [odb::dbInst_create $block [$leaf getMaster] $label]
  set net [odb::dbNet_create $block ${label}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  foreach pin [dict keys $pins] {
    [$inst findITerm $pin] connect $net
  }
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 9122 "$name on [$parent getName], [expr {$distance / 1000}] um from its clock pin"
}

# far clock pins
# Where a clock's registers lie in far groups, the tree builder leaves leaf
# wires of up to 1.5 mm (cfg_clk between the AXI4-Lite corner and the
# register file), and the slew at those clock pins is far too high. The
# register pins more than 400 um from their leaf buffer get a buffer of its
# kind halfway to them. Halfway keeps their arrival where it was, which
# matters because the AXI4-Lite port registers are among them; a buffer
# beside the registers made them 0.2 ns later. Buffering every long clock
# wire instead (repair_clock_nets) spread the core_clk arrivals from 0.5 to
# 1.4 ns.
set reach [expr {400 * [$block getDbUnitsPerMicron]}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] ne "CLK" || ![string match sg13g2_*df* [[[$term getInst] getMaster] getName]]} continue
    lassign [[$term getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far $term
    }
  }
  if {![llength $far]} continue
  set label [regsub -all {\W} [$net getName] _]_far
  set buffer [odb::dbInst_create $block [$driver getMaster] $label]
  set output [odb::dbNet_create $block ${label}_net]
  $output setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach term $far {
    lassign [[$term getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $term disconnect
    $term connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set far_x [expr {$sum_x / [llength $far]}]
  set far_y [expr {$sum_y / [llength $far]}]
  $buffer setLocation [expr {($far_x + $driver_x) / 2}] [expr {($far_y + $driver_y) / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 9125 "[llength $far] far clock pins of [$net getName] buffered"
}

# clock nets over the fanout limit
# On small gated nets the tree builder can drive all 16 buffers of its second
# level from the root. Each run of 8 loads along x then gets a buffer of the
# driver's kind.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set driver [$net getFirstOutput]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if {[llength $loads] <= 8} continue
  set loads [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set label [regsub -all {\W} [$net getName] _]_split_[expr {$first / 8}]
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] $label]
    set output [odb::dbNet_create $block ${label}_net]
    $output setSigType CLOCK
    foreach term $group {
      $term disconnect
      $term connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}[[[lindex $group 0] getInst] getLocation]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 9124 "[$net getName] split, [llength $loads] loads"
}

# SDC again
# Port budgets count from the mean clock arrival at the registers, which
# exists only now. The SDC is read again with the tree in place.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PEC_SDC)

# Puts a buffer between a clock port and the root of its tree.
proc root_buffer {port master label} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $label]
  set output [odb::dbNet_create $block ${label}_net]
  $output setSigType CLOCK
  foreach term $loads {
    $term disconnect
    $term connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
}

# skew between the clocks
# Data crosses between core_clk and cfg_clk registers on every second core
# edge, so the two trees must arrive together. The earlier tree gets buffers
# at its root until the mean arrivals at the slow corner are within half a
# buffer delay.
set step 0.0
for {set added 0} {$added < 40} {incr added} {
  set core_mean [mean_clock_arrival core_clk slow]
  set cfg_mean [mean_clock_arrival cfg_clk slow]
  set skew [expr {$core_mean - $cfg_mean}]
  if {$added} {
    set step [expr {abs($skew - $last_skew)}]
  }
  utl::info FLW 9123 [format "mean clock arrival core_clk %.3f ns, cfg_clk %.3f ns" $core_mean $cfg_mean]
  if {abs($skew) < 0.02} break
  if {$added && ($skew * $last_skew < 0 || abs($skew) < $step / 2)} break
  set early [expr {$skew > 0 ? "cfg_clk" : "core_clk"}]
  root_buffer $early sg13g2_buf_2 ${early}_delay_$added
  estimate_parasitics -placement
  set last_skew $skew
}

# timing repair against the port budgets
repair_timing_helper
detailed_placement
global_connect
