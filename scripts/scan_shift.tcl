# Traces the scan chains of a placed or routed database and writes its netlist
# for the shift simulation (scripts/scan_shift.sh runs it).

read_db $::env(PEC_ODB)
set block [ord::get_db_block]
set out $::env(PEC_SCAN_DIR)

# Walks back from a scan-out port through buffers and inverters, register by
# register along SCD, and returns the registers from scan-in to scan-out, the
# port or cell where the walk ended and the number of inversions.
proc trace_chain {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set flops {}
  set seen [dict create]
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [lreverse $flops] [$bterm getName] $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [lreverse $flops] "undriven net [$net getName]" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[string match sg13g2_sdf* $master]} {
      if {[dict exists $seen $inst]} {
        return [list [lreverse $flops] "loop at [$inst getName]" $inversions]
      }
      dict set seen $inst 1
      lappend flops $inst
      if {$pin eq "Q_N"} {
        incr inversions
      }
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate\w*|inv)_\d+$} $master -> kind]} {
      if {$kind eq "inv"} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [lreverse $flops] "$master [$inst getName]" $inversions]
    }
  }
  return [list [lreverse $flops] "unconnected SCD" $inversions]
}

# bad-input edits, in memory only
if {[info exists ::env(PEC_EDIT)]} {
  source $::env(PEC_EDIT)
}

# chains
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend chains scan_cfg_in scan_cfg_out

set stitched [dict create]
set report [open $out/chains.txt w]
foreach {scan_in scan_out} $chains {
  lassign [trace_chain $scan_out] flops start inversions
  foreach flop $flops {
    dict incr stitched $flop
  }
  puts $report "$scan_out $scan_in [llength $flops] $inversions $start"
}
close $report

# registers left off or shared
set registers 0
set missing 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  incr registers
  if {![dict exists $stitched $inst]} {
    incr missing
  }
}
set shared [llength [lsearch -all -not -exact [dict values $stitched] 1]]
set summary [open $out/registers.txt w]
puts $summary [list $registers [dict size $stitched] $missing $shared]
close $summary

# netlist without supplies or physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [regexp {fill|decap|antenna|tap} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/netlist.v
