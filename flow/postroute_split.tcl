# Long routes round the macros, in the post-route session on sign-off's
# extraction (sourced by flow/postroute_repair.tcl).
#
# A register beside SB1 drives a load on the far side of the macro
# (sb1.rdata[30] in run p12r1). The router took the net round the macro's
# south end, 1,056 um to its farthest load and 307.5 fF, while the resizer
# sizes the net on a Steiner estimate straight across the macro and sees
# less than half of that, so repair_design leaves it. For every driver that
# still misses its capacitance or slew bar on the SPEF, a buffer goes in
# halfway along the routed path to the farthest load, and the loads beyond
# that point move to its output.

set split_master sg13g2_buf_8

# routed wire as a graph of points
proc route_graph {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set edges [dict create]
  set previous ""
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous eq "" && [dict size $edges] && ![dict exists $edges $point]} {
        # a branch starts at a junction that the decoder gives no point for
        set previous [nearest_point $edges {*}$point]
      }
      if {$previous ne "" && $previous ne $point} {
        dict lappend edges $previous $point
        dict lappend edges $point $previous
      }
      set previous $point
    }
  }
  return $edges
}
puts "ops [info exists odb::dbWireDecoder_END_DECODE]"

proc route_distances {edges start} {
  set distance [dict create $start 0]
  set open [list $start]
  while {[llength $open]} {
    set best ""
    foreach point $open {
      if {$best eq "" || [dict get $distance $point] < [dict get $distance $best]} { set best $point }
    }
    set open [lsearch -all -inline -not -exact $open $best]
    foreach next [dict get $edges $best] {
      set step [expr {abs([lindex $next 0] - [lindex $best 0]) + abs([lindex $next 1] - [lindex $best 1])}]
      set length [expr {[dict get $distance $best] + $step}]
      if {![dict exists $distance $next] || $length < [dict get $distance $next]} {
        dict set distance $next $length
        lappend open $next
      }
    }
  }
  return $distance
}

proc nearest_point {edges x y} {
  set best ""
  dict for {point next} $edges {
    set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $d < $bestd} { set best $point; set bestd $d }
  }
  return $best
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_route {driver master_name} {
  set net [$driver getNet]
  set edges [route_graph $net]
  if {![dict size $edges]} {
    return {}
  }
  set start [nearest_point $edges {*}[pin_center $driver]]
  set from_start [route_distances $edges $start]
  set far ""
  set loads {}
  foreach term [$net getITerms] {
    if {$term eq $driver} continue
    set point [nearest_point $edges {*}[pin_center $term]]
    if {![dict exists $from_start $point]} {
      return {}
    }
    lappend loads $term $point
    if {$far eq "" || [dict get $from_start $point] > [dict get $from_start $far]} {
      set far $point
    }
  }
  if {$far eq "" || ![dict exists $from_start $far]} {
    return {}
  }
  set total [dict get $from_start $far]
  set half [expr {$total / 2}]
  set from_far [route_distances $edges $far]
  set location ""
  dict for {a nexts} $edges {
    if {[dict get $from_start $a] + [dict get $from_far $a] != $total} continue
    foreach b $nexts {
      if {[dict get $from_start $b] + [dict get $from_far $b] != $total} continue
      set da [dict get $from_start $a]
      set db [dict get $from_start $b]
      if {$da <= $half && $half <= $db && $db > $da} {
        set f [expr {double($half - $da) / ($db - $da)}]
        set location [list [expr {int([lindex $a 0] + $f * ([lindex $b 0] - [lindex $a 0]))}] \
          [expr {int([lindex $a 1] + $f * ([lindex $b 1] - [lindex $a 1]))}]]
      }
    }
  }
  if {$location eq ""} { return {} }
  set block [ord::get_db_block]
  set label split_[regsub -all {\W} [$net getName] _]
  for {set index 1} {[$block findInst $label] ne "NULL"} {incr index} {
    set label split_[regsub -all {\W} [$net getName] _]_$index
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $label]
  set output [odb::dbNet_create $block ${label}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set moved 0
  foreach {term point} $loads {
    if {[dict get $from_start $point] > $half} {
      $term disconnect
      $term connect $output
      incr moved
    }
  }
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  utl::info FLW 9167 [format "%s: %.0f um routed to its farthest load, %s at (%.1f, %.1f) drives %d of its loads" \
    [$net getName] [expr {$total / $micron}] $label [expr {[lindex $location 0] / $micron}] \
    [expr {[lindex $location 1] / $micron}] $moved]
  return [list [$net getName] [$output getName]]
}

# Nets estimated in this session are left to repair_design, since their
# wire in the database is the route before the change. Returns the names of
# the nets that it changed or added.
proc split_long_routes {report estimated} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set channel [open $report]
  set pins [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} [read $channel]]
  close $channel
  set nets {}
  foreach {line name} $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"
        && [lsearch -exact $estimated [$net getName]] < 0} {
      lappend nets $net
    }
  }
  set changed {}
  foreach net [lsort -unique $nets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend changed {*}[split_route $driver $::split_master]
    }
  }
  return $changed
}
