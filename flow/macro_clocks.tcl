# SRAM clock pins, before the tree is built

# The tree builder gives macros a tree of their own and balances it only
# roughly against the registers. We take every SRAM clock pin that a clock
# port drives off its net here, and flow/clock.tcl hangs it on the register
# tree once that is built. Tied BIST clocks stay as they are.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![string match *_CLK [[$term getMTerm] getName]]} continue
    if {![llength [$net getBTerms]]} continue
    dict set ::macro_clock_pins [$inst getName] [[$term getMTerm] getName] [[lindex [$net getBTerms] 0] getName]
    $term disconnect
  }
}
utl::info FLW 9120 "[dict size $::macro_clock_pins] SRAMs taken off the clock tree"
