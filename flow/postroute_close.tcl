# Closing repair of the base: cells on the last setup misses sized up, on sign-off's extraction

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PEC_POSTROUTE_IN)
set block [ord::get_db_block]
set work $::env(PEC_POSTROUTE_WORK)
remove_fillers

# parasitics
# Every net is as sign-off extracted it. The nets of resized cells are
# estimated with the fitted wire RC scaled as in flow/postroute_repair.tcl.
source $::env(LAYER_PARASITICS_FILE)
set estimate_scale 1.05
set scaled 0
set channel [open $::env(LAYER_PARASITICS_FILE)]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_wire_rc -corner (\S+) -signal -resistance (\S+) -capacitance (\S+)} $line -> corner r c]} {
    set_wire_rc -corner $corner -signal -resistance [expr {$r * $estimate_scale}] \
      -capacitance [expr {$c * $estimate_scale}]
    incr scaled
  }
}
close $channel
if {$scaled != 2} {
  utl::error FLW 9170 "$scaled signal wire RC lines in $::env(LAYER_PARASITICS_FILE), 2 expected"
}
estimate_parasitics -placement
foreach {corner file} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(PEC_SPEF_DIR)/$file.spef
}
est::set_parasitics_src placement

# constraints as sign-off reads them
unset -nocomplain ::env(PEC_FLOW)
set ::clock_tree_built 1
read_sdc $::env(PEC_MODE_SDC)
set_propagated_clock [all_clocks]

# reserve for the late changes, as in the rounds
set reserve_pins [get_pins {update_path.interpolator.level_fine*/D update_path.interpolator.level_32*/D
  update_path.interpolator.level_16*/D update_path.updater.upd_wd_wr_data*/D
  update_path.updater.handover_word*/D update_path.updater.sat_event*/D}]
set_max_delay [expr {[get_property [get_clocks core_clk] period] - 1.0}] -to $reserve_pins

proc report_state {label} {
  foreach corner {slow fast} {
    utl::info FLW 9171 [format "close %s %s: setup %.4f ns, hold %.4f ns" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  utl::info FLW 9172 [format "close %s: setup TNS %.4f ns" $label [total_negative_slack -max]]
}
report_state before
report_checks -path_delay max -group_path_count 3 -fields {cap slew fanout} -digits 4

proc signature {inst} {
  set pins [lmap term [$inst getITerms] {
    set net [$term getNet]
    expr {$net eq "NULL" ? [continue] : "[[$term getMTerm] getName]=[$net getName]"}
  }]
  return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [signature $inst]
}
set hold_before [worst_slack -min -corner fast]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# sizing only
# Round 2 of the base read its own result worse than it started (-0.062 ns
# after -0.057 ns), with buffers, splits and hold repair across the block.
# The misses left after the closing round are a few picoseconds on single
# paths from sb_select, where a one-size gate drives a long net, so this
# session only sizes cells up on the paths within the margin, and never
# adds a cell.
set setup_margin 0.03
set_dont_use [get_lib_cells {*/sg13g2_dlygate4sd* */sg13g2_buf_1 */sg13g2_buf_2}]
if {[worst_slack -max -corner slow] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -sequence sizeup -skip_buffer_removal -verbose
}
report_state after

# Sizing a cell up can take hold from the paths through it, and this
# session does not repair hold.
set hold_after [worst_slack -min -corner fast]
if {$hold_after < $hold_before - 0.002} {
  utl::error FLW 9173 [format "close: hold at fast %.4f ns, was %.4f ns" $hold_after $hold_before]
}

# changed instances and their nets, for the route session
set instances {}
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 9174 "close: new instance $name"
  }
  set after [signature $inst]
  if {[dict get $before $name] eq $after} continue
  lappend instances $name
  foreach pin [lindex $after 2] {
    dict set nets [string range $pin [string first = $pin]+1 end] 1
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  utl::error FLW 9175 "close: instances removed"
}
dict unset nets VDD
dict unset nets VSS

# legalize only the resized cells
set moving [dict create]
foreach name $instances {
  dict set moving $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

utl::info FLW 9176 "close: [llength $instances] instances resized, [dict size $nets] nets to route"
set channel [open $work/instances w]
puts $channel [join $instances \n]
close $channel
set channel [open $work/nets w]
puts $channel [join [dict keys $nets] \n]
close $channel

write_db $::env(PEC_POSTROUTE_OUT)
