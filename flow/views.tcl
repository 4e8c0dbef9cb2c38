# Hand-off views of a routed database, one corner and one mode a session

source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(PEC_VIEW_CORNER)
set out $::env(PEC_VIEW_DIR)
set views $::env(PEC_VIEWS)

# libraries of this corner alone
# With several corners loaded, a timing model mixes them (the fast view got
# the slow clock-to-output), so each session reads exactly one corner.
set libraries $::env([string toupper [lindex [split $corner _] 0]]_LIB_FILES)
if {[lsearch -glob $libraries */sg13g2_stdcell_$corner.lib] < 0} {
  utl::error FLW 9170 "no standard-cell library of corner $corner in $libraries"
}
foreach library $libraries {
  read_liberty $library
}

# design, or the written views read back
# The timing models are read only to show that they load. They have no LEF
# master in this session, so the warning that says so is suppressed.
if {"readback" in $views} {
  suppress_message ORD 2056
  foreach model [lsort [glob $out/pec_*.lib]] {
    read_liberty $model
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $out/pec.v
  link_design pec
} else {
  read_db $::env(PEC_VIEW_ODB)
}
read_spef $::env(PEC_VIEW_SPEF)

# constraints as sign-off reads them
unset -nocomplain ::env(PEC_FLOW)
set ::clock_tree_built 1
read_sdc $::env(PEC_VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

if {"liberty" in $views} {
  set model $out/pec_$corner.lib
  write_timing_model -library_name pec_$corner -cell_name pec $model

  # supply pins
  # The model writer lists the supply ports as signal inputs, which the netlist
  # and the chip's instance do not have. Each becomes a pg_pin at the voltage of
  # this corner, as in the kit's SRAM models.
  set channel [open $model]
  set library [read $channel]
  close $channel
  if {![regexp {\n *nom_voltage *: *([0-9.]+) *;\n} $library - voltage]} {
    utl::error FLW 9173 "no nominal voltage in $model"
  }
  set voltage_maps ""
  foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    set level [expr {$type eq "POWER" ? $voltage : 0.0}]
    set role [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    append voltage_maps "  voltage_map ($name, $level);\n"
    set pattern [format {\n( *)pin\("%s"\) \{[^{}]*\}} $name]
    set group "\n\\1pg_pin(\"$name\") \{\n\\1  voltage_name : $name;\n\\1  pg_type : $role;\n\\1\}"
    if {![regsub $pattern $library $group library]} {
      utl::error FLW 9174 "no pin $name in $model"
    }
  }
  regsub {\n *nom_voltage *: *[0-9.]+ *;\n} $library "&$voltage_maps" library
  set channel [open $model w]
  puts -nonewline $channel $library
  close $channel
}

if {"sdc" in $views} {
  write_sdc -no_timestamp -digits 4 $out/pec_$::env(PEC_VIEW_MODE).sdc
}

if {"lef" in $views} {
  write_abstract_lef -bloat_occupied_layers $out/pec.lef

  # obstructions, notched at the pins
  # The writer covers every occupied layer with the block's bounding box, which
  # the west pins stretch to the die edge, so the cover hid the signal pins and
  # the west ends of the supply straps. TopMetal2 holds nothing but the straps,
  # which are pins, so it gets no cover at all. On every other layer each pin
  # shape is cut out of the cover with one minimum spacing around it.
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set bounds [$block getBBox]
  set channel [open $out/pec.lef]
  set abstract [read $channel]
  close $channel
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $abstract section]} {
    utl::error FLW 9171 "no obstructions in $out/pec.lef"
  }
  set obstructions "\n  OBS\n"
  foreach {- layer_name} [regexp -all -inline {LAYER (\S+) ;} [string range $abstract {*}$section]] {
    if {$layer_name eq "TopMetal2"} continue
    set layer [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    set rects [list [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] ne $layer} continue
          set x1 [expr {[$box xMin] - $spacing}]
          set y1 [expr {[$box yMin] - $spacing}]
          set x2 [expr {[$box xMax] + $spacing}]
          set y2 [expr {[$box yMax] + $spacing}]
          set pieces {}
          foreach rect $rects {
            lassign $rect left bottom right top
            if {$x1 >= $right || $x2 <= $left || $y1 >= $top || $y2 <= $bottom} {
              lappend pieces $rect
              continue
            }
            if {$left < $x1} {
              lappend pieces [list $left $bottom $x1 $top]
            }
            if {$x2 < $right} {
              lappend pieces [list $x2 $bottom $right $top]
            }
            set inner_left [expr {max($left, $x1)}]
            set inner_right [expr {min($right, $x2)}]
            if {$bottom < $y1} {
              lappend pieces [list $inner_left $bottom $inner_right $y1]
            }
            if {$y2 < $top} {
              lappend pieces [list $inner_left $y2 $inner_right $top]
            }
          }
          set rects $pieces
        }
      }
    }
    append obstructions "    LAYER $layer_name ;\n"
    foreach rect $rects {
      lassign $rect left bottom right top
      append obstructions [format "     RECT  %.11g %.11g %.11g %.11g ;\n" \
        [expr {$left / $dbu}] [expr {$bottom / $dbu}] [expr {$right / $dbu}] [expr {$top / $dbu}]]
    }
    utl::info FLW 9172 "[llength $rects] obstructions on $layer_name"
  }
  append obstructions "  END\n"
  set channel [open $out/pec.lef w]
  puts -nonewline $channel [string replace $abstract {*}$section $obstructions]
  close $channel
}

# Antenna diodes stay in the netlist, because the SPEF holds their pins.
# Without them 1,534 pins go unread and setup reads 11 ps better.
if {"verilog" in $views} {
  set physical [lsearch -all -inline -not [find_physical_only_masters] sg13g2_antennanp]
  write_verilog -remove_cells $physical $out/pec.v
}
