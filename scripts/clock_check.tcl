# Clock tree targets that sign-off does not judge, at the slow corner in the
# functional mode.
#
#   PEC_ODB=build/pec/final.odb [PEC_SPEF=FILE] [PEC_EDIT=tests/cases/NAME.tcl] openroad -no_init -exit scripts/clock_check.tcl
#
# Without PEC_SPEF the wires are estimated from placement.

set insertion_max 4.0
set spread_max 1.0
set crossing_max 0.25
set sram_max 0.5

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(PEC_ODB)
if {[info exists ::env(PEC_EDIT)]} {
  source $::env(PEC_EDIT)
}
read_sdc flow/pec_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(PEC_SPEF)]} {
  read_spef $::env(PEC_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    fail "no clock arrival at [get_full_name $pin]"
    return ""
  }
  return $value
}

# insertion delay and spread of each tree
set mean [dict create]
foreach clock {core_clk cfg_clk} {
  set arrivals {}
  set late ""
  set early ""
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "direction == input && is_clock"] {
    if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set value [arrival $pin]
    if {$value eq ""} continue
    lappend arrivals $value
    if {$late eq "" || $value > [lindex $late 0]} { set late [list $value [get_full_name $pin]] }
    if {$early eq "" || $value < [lindex $early 0]} { set early [list $value [get_full_name $pin]] }
  }
  if {![llength $arrivals]} {
    fail "$clock: no registers found"
    continue
  }
  set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set mean $clock $average
  set spread [expr {[lindex $late 0] - [lindex $early 0]}]
  puts [format "%s: %d registers, insertion min %.3f mean %.3f max %.3f ns, spread %.3f ns" \
    $clock [llength $arrivals] [lindex $early 0] $average [lindex $late 0] $spread]
  puts "  earliest [lindex $early 1], latest [lindex $late 1]"
  if {$average > $insertion_max} {
    fail [format "%s mean insertion delay %.3f ns, at most %.1f" $clock $average $insertion_max]
  }
  if {$spread > $spread_max} {
    fail [format "%s register arrivals spread over %.3f ns, at most %.1f" $clock $spread $spread_max]
  }
}

# the two trees at the 2:1 crossing
if {[dict size $mean] == 2} {
  set offset [expr {[dict get $mean cfg_clk] - [dict get $mean core_clk]}]
  puts [format "cfg_clk mean arrival %+.3f ns from core_clk's" $offset]
  if {abs($offset) > $crossing_max} {
    fail [format "core_clk and cfg_clk mean arrivals %.3f ns apart, at most %.2f" [expr {abs($offset)}] $crossing_max]
  }
}

# each SRAM's clock against its read registers
# Repair buffers between an output and its register are followed.
proc registers_after {net} {
  set found {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* $master]} {
      lappend found [$inst getName]/CLK
    } elseif {[string match sg13g2_buf_* $master] && [[$load getMTerm] getName] eq "A"} {
      lappend found {*}[registers_after [[$inst findITerm X] getNet]]
    }
  }
  return $found
}
set block [ord::get_db_block]
set macros 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  incr macros
  set readers {}
  foreach term [$macro getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    lappend readers {*}[registers_after [$term getNet]]
  }
  set name [$macro getName]
  if {![llength $readers]} {
    fail "$name: no read register found on its outputs"
    continue
  }
  set values [lmap pin [lsort -unique $readers] { arrival [get_pins $pin] }]
  set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  foreach clock_pin {A_CLK B_CLK} {
    if {[$macro findITerm $clock_pin] eq "NULL"} continue
    set value [arrival [get_pins $name/$clock_pin]]
    if {$value eq ""} continue
    puts [format "%s/%s: %.3f ns, its %d read registers %.3f ns on average" $name $clock_pin $value [llength $values] $average]
    if {abs($value - $average) > $sram_max} {
      fail [format "%s/%s clocked %.3f ns from its read registers, at most %.1f" $name $clock_pin [expr {$value - $average}] $sram_max]
    }
  }
}
if {$macros != 9} {
  fail "$macros SRAMs found, 9 planned"
}

if {$failures} {
  puts "CLOCK FAIL ($failures)"
  exit 1
}
puts "CLOCK PASS"
