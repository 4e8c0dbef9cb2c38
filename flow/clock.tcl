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
# wires of up to 2 mm (cfg_clk between the AXI4-Lite corner and the register
# file, and one core_clk leaf that fed the read clock gates of FB10 and CB1
# from between them in run route_6), and the slew at those clock pins is far
# too high. Register and clock gate pins more than 400 um from their leaf
# buffer are grouped by place, within 300 um of each other, and each group
# gets a buffer of the leaf's kind halfway to it. Halfway keeps the arrival
# near where it was; a buffer beside the registers made them 0.2 ns later.
# Buffering every long clock wire instead (repair_clock_nets) spread the
# core_clk arrivals from 0.5 to 1.4 ns.
set reach [expr {400 * [$block getDbUnitsPerMicron]}]
set spread [expr {300 * [$block getDbUnitsPerMicron]}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set groups {}
  foreach term [$net getITerms] {
    set master [[[$term getInst] getMaster] getName]
    if {[[$term getMTerm] getName] ne "CLK" || !([string match sg13g2_*df* $master] || [string match sg13g2_*lgcp* $master])} continue
    lassign [[$term getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] seed_x seed_y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $spread} {
        lset groups $index 1 [concat [lindex $groups $index 1] [list $term]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list [list $x $y] [list $term]]
    }
  }
  set number 0
  foreach group $groups {
    set far [lindex $group 1]
    set label [regsub -all {\W} [$net getName] _]_far[expr {$number ? $number : ""}]
    incr number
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

# port registers near their clock's mean
# Sign-off holds registers on port paths to 0.5 ns around their clock's mean
# arrival. The AXI4-Lite handshake registers sit by the west pins, far from
# the rest of cfg_clk, and came 0.5 ns late through their leaf and its far
# buffer (run signoff_4, axil_bvalid). Port registers more than 0.2 ns off
# the mean get a leaf buffer of their own, one for each old leaf, halfway to
# the tree net above that brings them nearest the mean.
set functional_ports [get_ports {shot_in_* shot_out_* axil_*}]
set port_registers [dict create]
foreach path [find_timing_paths -from $functional_ports -group_path_count 5000 -endpoint_path_count 1] {
  dict set port_registers [[sta::sta_to_db_inst [[get_property $path endpoint] instance]] getName] 1
}
foreach path [find_timing_paths -to $functional_ports -group_path_count 5000 -endpoint_path_count 1] {
  set start [sta::sta_to_db_inst [[get_property $path startpoint] instance]]
  if {$start ne "NULL"} {
    dict set port_registers [$start getName] 1
  }
}

# Arrivals exist only after a timing update, and at_vertex makes none.
proc group_arrival {pins clock} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $clock slow]} {
      utl::error FLW 9128 "no $clock arrival at the slow corner on [get_full_name $pin]"
    }
    set sum [expr {$sum + [dict get $arrivals $clock slow]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set latencies [::clock_arrival::latencies]
dict for {clock registers} $latencies {
  set times [lmap {pin corners} $registers { dict get $corners slow }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set leaves [dict create]
  dict for {pin corners} $registers {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $port_registers [$inst getName]] || abs([dict get $corners slow] - $mean) <= 0.2e-9} continue
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst $pin]
  }
  utl::info FLW 9127 [format "%s: %d registers on port paths, %d leaves with registers over 0.2 ns off the mean" \
    $clock [llength [lmap {pin corners} $registers { expr {[dict exists $port_registers [[sta::sta_to_db_inst [$pin instance]] getName]] ? 1 : [continue]} }]] [dict size $leaves]]
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [[lindex $member 0] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set group_x [expr {$sum_x / [llength $members]}]
    set group_y [expr {$sum_y / [llength $members]}]
    set pins [lmap member $members { lindex $member 1 }]
    set old_driver [[[$block findNet $leaf] getFirstOutput] getInst]
    set label [regsub -all {\W} $leaf _]_port
    set buffer [odb::dbInst_create $block [$old_driver getMaster] $label]
    set output [odb::dbNet_create $block ${label}_net]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    foreach member $members {
      set term [[lindex $member 0] findITerm CLK]
      $term disconnect
      $term connect $output
    }
    $buffer setPlacementStatus PLACED

    # tree nets from the old leaf up to the root, each tried in turn
    set best {}
    set candidate [[$old_driver findITerm A] getNet]
    for {set level 0} {$level < 16 && $candidate ne "NULL" && [$candidate getFirstOutput] ne "NULL"} {incr level} {
      set source [[$candidate getFirstOutput] getInst]
      lassign [$source getLocation] source_x source_y
      $buffer setLocation [expr {($source_x + $group_x) / 2}] [expr {($source_y + $group_y) / 2}]
      [$buffer findITerm A] connect $candidate
      estimate_parasitics -placement
      set error [expr {abs([group_arrival $pins $clock] - $mean)}]
      if {![llength $best] || $error < [lindex $best 0]} {
        set best [list $error $candidate [$buffer getLocation]]
      }
      [$buffer findITerm A] disconnect
      set input [$source findITerm A]
      if {$input eq "NULL"} break
      set candidate [$input getNet]
    }
    lassign $best error candidate location
    [$buffer findITerm A] connect $candidate
    $buffer setLocation {*}$location
    estimate_parasitics -placement
    utl::info FLW 9126 [format "%d port registers of %s on %s, %.3f ns from the mean" \
      [llength $members] $clock [$candidate getName] [expr {$error * 1e9}]]
  }
}

# timing repair against the port budgets
repair_timing_helper
detailed_placement
global_connect
