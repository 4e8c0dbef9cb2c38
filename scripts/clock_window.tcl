# Crossing paths between core_clk and cfg_clk at one corner in one mode, on
# a routed database with sign-off's SPEF of that corner.
#
#   PEC_ODB=FILE PEC_SPEF=FILE PEC_CORNER=slow_1p08V_125C PEC_MODE=func [PEC_EDIT=tests/cases/NAME.tcl] \
#     openroad -no_init -exit scripts/clock_window.tcl
#
# An offset d of cfg_clk behind core_clk at the pins takes d from the setup
# slack and adds it to the hold slack of every path from cfg_clk to
# core_clk, and the other way round for paths from core_clk to cfg_clk. The
# session prints the worst path of each kind and the offsets that keep all
# four slacks positive. One corner a session, since a session with several
# corners loaded can time the fast view with the slow delays.

set corner $::env(PEC_CORNER)
set mode $::env(PEC_MODE)
set macro_corner [string map {m40C m55C} $corner]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_db $::env(PEC_ODB)
if {[info exists ::env(PEC_EDIT)]} {
  source $::env(PEC_EDIT)
}

# sign-off's view of the mode
unset -nocomplain ::env(PEC_FLOW)
set ::clock_tree_built 1
read_sdc flow/pec_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PEC_SPEF)

# register to register only, so port budgets stay out of the window
set failures 0
set bounds {}
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
  set starts [all_registers -clock $from -clock_pins]
  set ends [all_registers -clock $to -data_pins]
  foreach delay {max min} {
    set worst [lindex [find_timing_paths -path_delay $delay -from $starts -to $ends -group_path_count 1] 0]
    if {$worst eq ""} {
      puts "FAIL $corner $mode $from to $to: no timed $delay path"
      incr failures
      continue
    }
    set slack [expr {[$worst slack] * 1e9}]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    puts [format "path %s %s %s to %s %s slack %.3f ns, %s to %s" $corner $mode $from $to $check $slack \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    # offset of cfg_clk behind core_clk that this slack allows
    if {($from eq "cfg_clk") == ($delay eq "max")} {
      lappend bounds late $slack
    } else {
      lappend bounds early [expr {-$slack}]
    }
  }
}

if {$failures} {
  puts "WINDOW FAIL ($failures)"
  exit 1
}
set early -1e9
set late 1e9
foreach {side value} $bounds {
  if {$side eq "early"} {
    set early [expr {max($early, $value)}]
  } else {
    set late [expr {min($late, $value)}]
  }
}
puts [format "window %s %s %.3f %.3f" $corner $mode $early $late]
