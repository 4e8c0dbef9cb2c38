# Post-route repair in one mode, against sign-off's extraction of the routed block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PEC_POSTROUTE_IN)
set block [ord::get_db_block]
set mode $::env(PEC_MODE)
set work $::env(PEC_POSTROUTE_WORK)

# A late-change revision keeps the base's clock tree and has used the
# reserve, so its sessions leave out the clock moves and the reserve.
set revision [expr {[env_var_exists_and_non_empty PEC_POSTROUTE_REVISION] && $::env(PEC_POSTROUTE_REVISION)}]

# Clock moves only in the first round. A moved clock net is timed on its
# estimate until the next extraction, and on build p15 the second round's
# moves (SB1's read clock gate one buffer further up, three launch registers
# and three leaves) were again timed that way, where the first round's had
# read 0.044 ns of setup and 0.114 ns of hold better than sign-off after
# routing (run p15r1). The last round repairs the data paths against
# extracted clocks only.
set clock_moves [expr {!$revision && !([env_var_exists_and_non_empty PEC_POSTROUTE_ROUND] &&
  $::env(PEC_POSTROUTE_ROUND) > 1)}]

# The closing round (PEC_POSTROUTE_LAUNCH) of the base, after round 2: on
# build p16 every setup miss at sign-off started at sb_select, a single
# register clocked 0.33 ns after the window registers that it feeds (run
# p16). Its functional session, on sign-off's extraction of round 2's
# result, moves the clock pins of the registers that launch the misses up
# their branch with hold kept on the paths they launch, then clocks later
# the leaves of the registers that still miss, sized for 0.05 ns of setup
# (flow/postroute_skew.tcl), and repairs hold only. On build p17 the first
# move alone took sb_select's paths from -0.159 to +0.311 ns and left SB1's
# read registers to the same window registers at -0.063 ns, on read
# registers behind SB1's read clock gate, which no move may pass. The
# shift session of the round then repairs what the moves take from the scan
# paths.
set launch_round [expr {!$revision && [env_var_exists_and_non_empty PEC_POSTROUTE_LAUNCH] &&
  $::env(PEC_POSTROUTE_LAUNCH)}]
remove_fillers

# parasitics
# Sign-off's SPEF files hold every net that existed when they were
# extracted. Nets added or changed since then, by the repair or by an
# earlier session of this round, are estimated from placement instead. The
# first estimate of all nets only sets the estimator up, since estimating
# single nets crashes without it, and the SPEF files then replace it.
#
# The estimate with the flow's wire RC reads the data nets faster than
# sign-off's SPEF: on route_8's routed database the 1,213 endpoints within
# 0.3 ns of failing gain 0.150 ns of setup slack in the median (quartiles
# 0.038 and 0.173 ns) when their data nets are estimated (scripts/rc_bias.tcl,
# run record route_frozen). A repair that times the nets it changes on that
# estimate keeps moves for the estimate's error alone: round 1 of route_8
# read -0.458 -> -0.414 ns, and the next session read the same database
# at -0.329 ns before it repaired anything. The signal wire RC is therefore
# scaled by estimate_scale here. At 1.05 the same endpoints read 0.017 ns
# worse than on the SPEF in the median (quartiles 0.104 ns worse and
# 0.003 ns better); at 1.03 still 0.051 ns better, at 1.07 0.087 ns worse.
set estimate_scale 1.05
if {![env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  utl::error FLW 9145 "post-route repair needs the fitted wire RC (LAYER_PARASITICS_FILE)"
}
source $::env(LAYER_PARASITICS_FILE)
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
  utl::error FLW 9146 "$scaled signal wire RC lines in $::env(LAYER_PARASITICS_FILE), 2 expected"
}
proc load_parasitics {changed_nets} {
  estimate_parasitics -placement
  foreach {corner file} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    read_spef -corner $corner $::env(PEC_SPEF_DIR)/$file.spef
  }
  est::set_parasitics_src placement
  foreach name $changed_nets {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      est::estimate_parasitic_net $net
    }
  }
  # a net's new parasitics do not clear the delays already found
  sta::delays_invalid
}
set changed_nets {}
if {[file exists $work/nets]} {
  set changed_nets [split [string trim [read [set channel [open $work/nets]]]] \n]
  close $channel
}
load_parasitics $changed_nets
utl::info FLW 9140 "$mode: [llength $changed_nets] nets changed since the extraction, estimated"

# constraints as sign-off reads them
unset -nocomplain ::env(PEC_FLOW)
set ::clock_tree_built 1
read_sdc $::env(PEC_MODE_SDC)
set_propagated_clock [all_clocks]

# reserve for the late changes
# Sign-off times the output stages at the full period, so the flow SDC's
# reserve is put back here on the same pins. Only these parasitics show what
# the late changes will find, and the estimate at global route read these
# paths about 1 ns worse than the estimate after the tree (run route_7).
if {$mode eq "func" && !$revision} {
  set reserve_pins [get_pins {update_path.interpolator.level_fine*/D update_path.interpolator.level_32*/D
    update_path.interpolator.level_16*/D update_path.updater.upd_wd_wr_data*/D
    update_path.updater.handover_word*/D update_path.updater.sat_event*/D}]
  set_max_delay [expr {[get_property [get_clocks core_clk] period] - 1.0}] -to $reserve_pins
}

proc report_state {label} {
  foreach corner {slow fast} {
    utl::info FLW 9141 [format "%s %s %s: setup %.3f ns, hold %.3f ns" $::mode $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  set file $::env(REPORTS_DIR)/[file rootname [file tail $::env(PEC_POSTROUTE_OUT)]]_$label.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set count [dict create slew 0 capacitance 0 fanout 0]
  set section ""
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    regexp {^max (slew|capacitance|fanout)} $line -> section
    if {$section ne "" && [string match *VIOLATED* $line]} {
      dict incr count $section
    }
  }
  close $channel
  utl::info FLW 9142 [format "%s %s: setup TNS %.3f ns, slew %d, capacitance %d, fanout %d" $::mode $label \
    [total_negative_slack -max] {*}[dict values $count]]
  return [tcl::mathop::+ {*}[dict values $count]]
}
set electrical [report_state before]
report_checks -path_delay max -group_path_count 3 -fields {cap slew fanout} -digits 4
report_checks -path_delay min -group_path_count 3 -fields {cap slew fanout} -digits 4

# state of every instance, to find what the repair touches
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

# The global router follows every net that the repair creates, so that the
# new nets have guides for the detailed router in the route session. Moved or
# reconnected nets keep their old guides.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# read clock branches against their SRAMs (flow/postroute_clock.tcl)
set clock_nets {}
if {$mode eq "func" && $clock_moves} {
  source [file dirname [info script]]/postroute_clock.tcl
  lappend clock_nets {*}[balance_clock_means]
  lappend clock_nets {*}[balance_read_clocks]
  lappend clock_nets {*}[advance_read_clocks]

  # useful skew (flow/postroute_skew.tcl)
  source [file dirname [info script]]/postroute_skew.tcl
  lappend clock_nets {*}[advance_launch_registers]
  lappend clock_nets {*}[skew_leaves]

  # The resizer refuses to start while nets edited outside it wait for new
  # parasitics (EST-0104), so every net is estimated again, the SPEF files
  # read again, and the changed nets estimated on top. A move that was taken
  # back leaves the same state.
  if {[llength $clock_nets] || $clock_nets_touched} {
    load_parasitics [concat $changed_nets $clock_nets]
  }
}

if {$mode eq "func" && $launch_round} {
  source [file dirname [info script]]/postroute_clock.tcl
  source [file dirname [info script]]/postroute_skew.tcl
  set launch_levels 3
  set launch_hold 0.1
  lappend clock_nets {*}[advance_launch_registers]
  set skew_margin 0.05
  set skew_dummy_loads 1
  lappend clock_nets {*}[skew_leaves]
  if {[llength $clock_nets] || $clock_nets_touched} {
    load_parasitics [concat $changed_nets $clock_nets]
  }
}

# long routes round the macros (flow/postroute_split.tcl)
source [file dirname [info script]]/postroute_split.tcl
set split_report $::env(REPORTS_DIR)/[file rootname [file tail $::env(PEC_POSTROUTE_OUT)]]_split.rpt
set split_nets [split_long_routes $split_report [concat $changed_nets $clock_nets]]
if {[llength $split_nets]} {
  lappend clock_nets {*}$split_nets
  load_parasitics [concat $changed_nets $clock_nets]
}

# A revision can bound the repair to its own cells, in a file of the ECO
# stage's (PEC_REVISION_REPAIR_TCL).
if {$revision && [env_var_exists_and_non_empty PEC_REVISION_REPAIR_TCL]} {
  source $::env(PEC_REVISION_REPAIR_TCL)
}

# repair, each class only where it is open
# The two smallest buffers stay out, because on the long routed nets of this
# block they drove up to 200 fF in run eco_1. Without them the resizer takes
# the delay cells for fanout and wire buffers (eleven in run eco_2, one of
# them on the reset tree), so those are kept for hold repair alone.
set delay_cells [get_lib_cells {*/sg13g2_dlygate4sd*}]
set_dont_use [concat [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2}] $delay_cells]
if {$electrical > 0 && !($mode eq "func" && $launch_round)} {
  repair_design -slew_margin 20 -cap_margin 20 -verbose
}
if {[worst_slack -max] < 0 && !($mode eq "func" && $launch_round)} {
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -verbose
}
unset_dont_use $delay_cells
# Hold is repaired to 0.1 ns wherever it reads under that, not only where it
# misses: on build p13 the sessions read the scan data pin of
# updater.exp_shot[4] at +0.046 ns at the fast corner, and sign-off's SPEF of
# the routed result -0.028 ns (run p13r1).
set hold_margin 0.1
if {[worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}
report_state after

# changed instances and their nets, for the next sessions and the route
set instances {}
set nets [dict create]
foreach name $changed_nets {
  dict set nets $name 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set after [signature $inst]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq $after} continue
    lappend after {*}[dict get $before $name]
  }
  lappend instances $name
  foreach {master location pins} $after {
    foreach pin $pins {
      dict set nets [string range $pin [string first = $pin]+1 end] 1
    }
  }
}
dict for {name old} $before {
  if {[$block findInst $name] eq "NULL"} {
    foreach pin [lindex $old 2] {
      dict set nets [string range $pin [string first = $pin]+1 end] 1
    }
  }
}
dict unset nets VDD
dict unset nets VSS

# legalize only what this session changed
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

# An overflow over SB1 is left to the detailed router, which sign-off's
# routing check then judges.
set congestion $::env(REPORTS_DIR)/[file rootname [file tail $::env(PEC_POSTROUTE_OUT)]]_congestion.rpt
file delete -force $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
if {[file exists $congestion]} {
  set channel [open $congestion]
  set overflow [regexp -all {violation type} [read $channel]]
  close $channel
  if {$overflow} {
    utl::warn FLW 9144 "$mode: incremental route left $overflow congested gcells"
  }
}

utl::info FLW 9143 "$mode: [llength $instances] instances added or changed"
set channel [open $work/instances a]
foreach name $instances {
  puts $channel $name
}
close $channel
set channel [open $work/nets w]
puts $channel [join [dict keys $nets] \n]
close $channel

write_db $::env(PEC_POSTROUTE_OUT)
