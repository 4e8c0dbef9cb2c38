# Integration figures at one corner and mode, run by scripts/integration_figures.sh

set corner $::env(PEC_CORNER)
set mode $::env(PEC_MODE)
set figures $::env(PEC_FIGURES)
set macro_corner [string map {m40C m55C} $corner]

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# shot_in_data[63:0],shot_in_last from a list of port names
proc bus_list {names} {
  set bits {}
  foreach name $names {
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend bits $base $bit
    } else {
      dict set bits $name {}
    }
  }
  set words {}
  foreach base [lsort [dict keys $bits]] {
    set indices [lsort -integer -decreasing [dict get $bits $base]]
    if {![llength $indices]} {
      lappend words $base
      continue
    }
    set runs [list [list [lindex $indices 0] [lindex $indices 0]]]
    foreach bit [lrange $indices 1 end] {
      lassign [lindex $runs end] high low
      if {$bit == $low - 1} {
        lset runs end [list $high $bit]
      } else {
        lappend runs [list $bit $bit]
      }
    }
    foreach run $runs {
      lassign $run high low
      lappend words [expr {$high == $low ? "$base\[$high\]" : "$base\[$high:$low\]"}]
    }
  }
  return [join $words ,]
}

# one value, or the lowest and highest
proc span {values} {
  set low [format %.2f [tcl::mathfunc::min {*}$values]]
  set high [format %.2f [tcl::mathfunc::max {*}$values]]
  if {$low eq $high} {
    return $low
  }
  return "$low to $high"
}

# OpenSTA reports INF where nothing is timed, which Tcl reads as a number
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_db $::env(PEC_ODB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]

if {"layout" in $figures} {
  set core [$block getCoreArea]
  puts [format "die %.2f x %.2f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  puts [format "core %.2f %.2f to %.2f %.2f um" [expr {double([$core xMin] - $x0) / $dbu}] \
    [expr {double([$core yMin] - $y0) / $dbu}] [expr {double([$core xMax] - $x0) / $dbu}] \
    [expr {double([$core yMax] - $y0) / $dbu}]]

  # pins, in the groups of the notes' table
  set pin_groups {
    {shot_in_*}
    {core_clk}
    {shot_out_*}
    {scan_en test_mode scan_in* scan_out* scan_cfg_in scan_cfg_out}
    {axil_* cfg_clk core_rst_n cfg_rst_n}
  }
  set members {}
  set centres {}
  set used_edges {}
  foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    set bterm [$block findBTerm $name]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      fail "pin $name has [llength $boxes] shapes"
      continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - $x0) / $dbu}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - $y0) / $dbu}]
    if {[$box yMax] == [$die yMax]} {
      set edge north
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
    } elseif {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    } else {
      fail [format "pin %s off the die edge at x %.2f y %.2f" $name $x $y]
      continue
    }
    lappend used_edges $edge
    dict set centres $name [list $x $y]
    puts [format "pin %s %s %s x %.2f y %.2f size %.2f x %.2f" $name $edge $layer $x $y \
      [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]

    set group ""
    foreach patterns $pin_groups {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set group $patterns
        }
      }
    }
    if {$group eq ""} {
      fail "pin $name belongs to no group of the pins table"
      continue
    }
    set along [expr {$edge in {north south} ? $x : $y}]
    dict lappend members $group [list $name $edge $layer $along]
  }

  foreach patterns $pin_groups {
    if {![dict exists $members $patterns]} {
      fail "no pins for $patterns"
      continue
    }
    set ports [dict get $members $patterns]
    set names [bus_list [lmap port $ports {lindex $port 0}]]
    set sides [lsort -unique [lmap port $ports {lrange $port 1 2}]]
    if {[llength $sides] > 1} {
      fail "pins $names lie on [join $sides {, }]"
      continue
    }
    lassign [lindex $sides 0] edge layer
    set axis [expr {$edge in {north south} ? "x" : "y"}]
    puts "pins $edge $layer $names $axis [span [lmap port $ports {lindex $port 3}]]"
  }
  foreach edge {north south west east} {
    if {$edge ni $used_edges} {
      puts "pins $edge none"
    }
  }

  foreach name {shot_in_data[0] cfg_clk core_clk} {
    if {![dict exists $centres $name]} {
      fail "no pin $name"
      continue
    }
    puts [format "centre %s x %.2f y %.2f" $name {*}[dict get $centres $name]]
  }

  # supply straps
  set strap_centres {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      fail "no net $net_name"
      continue
    }
    set ys {}
    set widths {}
    set west_ends {}
    set east_ends {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
        if {[$wire getDY] > [$wire getDX]} {
          fail [format "%s strap at x %.2f runs north-south" $net_name [expr {double([$wire xMin] - $x0) / $dbu}]]
          continue
        }
        lappend ys [expr {(([$wire yMin] + [$wire yMax]) / 2.0 - $y0) / $dbu}]
        lappend widths [expr {double([$wire getDY]) / $dbu}]
        lappend west_ends [expr {double([$wire xMin] - $x0) / $dbu}]
        lappend east_ends [expr {double([$wire xMax] - $x0) / $dbu}]
      }
    }
    if {![llength $ys]} {
      fail "no TopMetal2 straps on $net_name"
      continue
    }
    set ys [lsort -real $ys]
    set pitches {}
    foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
      lappend pitches [expr {$high - $low}]
    }
    set pitch none
    if {[llength $pitches]} {
      set pitch [span $pitches]
    }
    set extent [format "x %.2f to %.2f" [tcl::mathfunc::min {*}$west_ends] [tcl::mathfunc::max {*}$east_ends]]
    if {[llength [lsort -unique $west_ends]] > 1 || [llength [lsort -unique $east_ends]] > 1} {
      append extent " (west ends [span $west_ends], east ends [span $east_ends])"
    }
    puts [format "straps %s TopMetal2 count %d width %s y %.2f to %.2f pitch %s %s" $net_name [llength $ys] \
      [span $widths] [lindex $ys 0] [lindex $ys end] $pitch $extent]
    dict set strap_centres $net_name $ys
  }
  if {[dict size $strap_centres] == 2} {
    set gaps [lmap power [dict get $strap_centres VDD] {
      tcl::mathfunc::min {*}[lmap ground [dict get $strap_centres VSS] {expr {abs($power - $ground)}}]
    }]
    puts "straps VDD to VSS [span $gaps]"
  }
}

# sign-off's view of the mode
unset -nocomplain ::env(PEC_FLOW)
set ::clock_tree_built 1
read_sdc flow/pec_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PEC_SPEF)

set interfaces {
  shot_link {shot_in_valid shot_in_data* shot_in_last} {shot_in_ready}
  corrected_link {shot_out_ready} {shot_out_valid shot_out_data* shot_out_last}
  axi4_lite {axil_*} {axil_*}
  core_test {scan_en test_mode scan_in*} {scan_out*}
  cfg_scan {scan_cfg_in} {scan_cfg_out}
}

set register_cells {}
foreach cell [all_registers] {
  dict set register_cells [get_full_name $cell] 1
}

# why a port has no timed path
proc untimed_reason {port} {
  set pin [sta::get_port_pin $port]
  if {[get_property $port direction] eq "input"} {
    set value [sta::pin_case_logic_value $pin]
    if {$value ne "X"} {
      return "case analysis $value"
    }
    set loads 0
    foreach cell [get_fanout -from $port -endpoints_only -only_cells -trace_arcs all] {
      if {[dict exists $::register_cells [get_full_name $cell]]} {
        incr loads
      }
    }
    if {!$loads} {
      return "no register behind it"
    }
  } else {
    set value [sta::pin_sim_logic_value $pin]
    if {$value ne "X"} {
      set drivers [get_fanin -to $port -startpoints_only -only_cells -trace_arcs all]
      set ties [lsort -unique [lsearch -all -inline [lmap cell $drivers {get_property $cell ref_name}] *tie*]]
      if {[llength $ties]} {
        return "tied to $value by [join $ties ,]"
      }
      return "constant $value"
    }
  }
  return "no constrained path, cause not found"
}

# port slacks
foreach check {setup hold} {
  if {$check ni $figures} continue
  set delay [dict get {setup max hold min} $check]
  foreach {interface inputs outputs} $interfaces {
    foreach direction {in out} patterns [list $inputs $outputs] {
      set label "$mode $corner $check $interface $direction"
      set ports [get_ports -filter "direction == [dict get {in input out output} $direction]" $patterns]
      if {![llength $ports]} {
        fail "$label: no ports"
        continue
      }
      # A port's slack property can hold a stale figure where no path starts,
      # so every port gets a path search of its own. Path objects do not live
      # past the next search, so only their figures are kept.
      set option [expr {$direction eq "in" ? "-from" : "-to"}]
      set worst ""
      set reasons {}
      foreach port $ports {
        set paths [find_timing_paths -path_delay $delay $option $port -group_path_count 1]
        if {![llength $paths]} {
          dict lappend reasons [untimed_reason $port] [get_name $port]
          continue
        }
        foreach path $paths {
          set slack [expr {[$path slack] * 1e9}]
          if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
              [get_full_name [get_property $path endpoint]]]
          }
        }
      }
      if {$worst eq ""} {
        puts "slack $label untimed, [join [dict keys $reasons] {; }]"
        continue
      }
      dict for {reason names} $reasons {
        puts "untimed $label [bus_list $names], $reason"
      }
      puts [format "slack %s %.3f ns, %s to %s" $label {*}$worst]
    }
  }
}

# mean clock arrival at the registers
# Each register counts midway between its early and late arrival, and the
# SRAMs are left out, as in sign-off's own figure.
set arrivals {}
if {"arrival" in $figures} {
  foreach clock {core_clk cfg_clk} {
    set clock_arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {![string match sg13g2_* [get_property $cell ref_name]]} continue
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![finite $early] || ![finite $late]} {
        fail "$clock: no arrival at [get_full_name $pin]"
        continue
      }
      dict set clock_arrivals [get_full_name $cell] [expr {($early + $late) / 2}]
    }
    if {![dict size $clock_arrivals]} {
      fail "$clock: no registers"
      continue
    }
    set mean($clock) [expr {[tcl::mathop::+ {*}[dict values $clock_arrivals]] / [dict size $clock_arrivals]}]
    dict set arrivals $clock $clock_arrivals
    puts [format "arrival %s %s %s mean %.3f ns, %d registers" $mode $corner $clock $mean($clock) [dict size $clock_arrivals]]
  }
}

# registers at the ports against the mean
if {"skew" in $figures} {
  set port_cells {}
  foreach {interface inputs outputs} $interfaces {
    foreach port [get_ports -filter "direction == input" $inputs] {
      foreach cell [get_fanout -from $port -endpoints_only -only_cells -trace_arcs timing] {
        dict set port_cells [get_full_name $cell] 1
      }
    }
    foreach port [get_ports -filter "direction == output" $outputs] {
      foreach cell [get_fanin -to $port -startpoints_only -only_cells -trace_arcs timing] {
        dict set port_cells [get_full_name $cell] 1
      }
    }
  }
  foreach clock {core_clk cfg_clk} {
    if {![dict exists $arrivals $clock]} {
      fail "$clock: distance from the mean needs its arrivals"
      continue
    }
    set times {}
    set farthest ""
    set distance -1
    dict for {name time} [dict get $arrivals $clock] {
      if {![dict exists $port_cells $name]} continue
      lappend times $time
      if {abs($time - $mean($clock)) > $distance} {
        set distance [expr {abs($time - $mean($clock))}]
        set farthest [list $name $time]
      }
    }
    if {![llength $times]} {
      fail "$clock: no registers at the ports"
      continue
    }
    puts [format "port_registers %s %s %s %d registers from %.3f to %.3f ns, farthest %.3f ns from the mean %.3f, %s at %.3f" \
      $mode $corner $clock [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      $distance $mean($clock) {*}$farthest]
  }
}

if {$failures} {
  puts "FIGURES FAIL ($failures)"
  exit 1
}
puts "done $corner $mode"
