# Bias of the placement estimate against sign-off's extraction on a routed
# database, slow corner, functional mode. The post-route repair times nets
# that it changes on the placement estimate and every other net on sign-off's
# SPEF, so an estimate that reads nets faster than the SPEF lets the repair
# keep moves for the estimate's error alone.
#
# Reads the setup slack of the endpoints that sign-off's SPEF puts within
# PEC_BIAS_WINDOW ns of failing, then estimates every data net from placement
# with the flow's signal wire RC scaled by each factor in PEC_BIAS_SCALES,
# clock nets kept on the SPEF as in the repair, and prints the slack of the
# same endpoints against the SPEF's: quartiles of the difference, and the
# worst slack.
#
#   PEC_ODB=FILE PEC_SPEF=FILE [PEC_BIAS_SCALES="1.0 1.2"] [PEC_BIAS_WINDOW=0.3] \
#     openroad -no_init -exit -threads 4 scripts/rc_bias.tcl
#
# Prints one "BIAS scale ..." line a factor and "BIAS DONE"; anything else at
# the end is a failure.

set scales [expr {[info exists ::env(PEC_BIAS_SCALES)] ? $::env(PEC_BIAS_SCALES) : "1.0 1.2 1.4"}]
set window [expr {[info exists ::env(PEC_BIAS_WINDOW)] ? $::env(PEC_BIAS_WINDOW) : 0.3}]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(PEC_ODB)
unset -nocomplain ::env(PEC_FLOW)
set ::clock_tree_built 1
read_sdc flow/pec_func.sdc
set_propagated_clock [all_clocks]

# the flow's slow-corner signal and clock wire RC (flow/rc.tcl, one corner here)
set rc {}
set channel [open flow/rc.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_wire_rc -corner slow -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
    dict set rc $kind [list $r $c]
  }
}
close $channel
if {![dict exists $rc signal] || ![dict exists $rc clock]} {
  puts "BIAS FAIL: no slow-corner wire RC in flow/rc.tcl"
  exit 1
}

proc endpoint_slacks {pins} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay max -to $pins -group_path_count [expr {[llength $pins] + 10}] \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set slacks [get_full_name [$path pin]] [expr {[$path slack] * 1e9}]
  }
  return $slacks
}

proc quantile {values q} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(round($q * ([llength $sorted] - 1)))}]]
}

# The estimator is set up by a first estimate of all nets, as in the repair,
# and the SPEF then replaces it.
foreach kind {signal clock} {
  lassign [dict get $rc $kind] r c
  set_wire_rc -$kind -resistance $r -capacitance $c
}
estimate_parasitics -placement
read_spef $::env(PEC_SPEF)
set clock_nets [dict create]
# the clock network's nets come back as database nets
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
set data_nets [lmap net [get_nets -hierarchical *] {
  expr {[dict exists $clock_nets [get_full_name $net]] ? [continue] : $net}
}]
puts [format "BIAS nets: %d data, %d clock" [llength $data_nets] [dict size $clock_nets]]
if {![dict size $clock_nets]} {
  puts "BIAS FAIL: no clock net found"
  exit 1
}
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $window]
set pins [lmap path $paths { $path pin }]
if {![llength $pins]} {
  puts "BIAS FAIL: no endpoint within $window ns on the SPEF"
  exit 1
}
set reference [endpoint_slacks $pins]
puts [format "BIAS spef: %d endpoints within %.2f ns, worst %.3f ns" [dict size $reference] $window \
  [tcl::mathfunc::min {*}[dict values $reference]]]

foreach scale $scales {
  lassign [dict get $rc signal] r c
  set_wire_rc -signal -resistance [expr {$r * $scale}] -capacitance [expr {$c * $scale}]
  foreach net $data_nets {
    est::estimate_parasitic_net $net
  }
  # a net's new parasitics do not clear the delays already found
  sta::delays_invalid
  set estimate [endpoint_slacks $pins]
  set differences {}
  dict for {pin slack} $reference {
    if {![dict exists $estimate $pin]} {
      puts "BIAS FAIL: $pin not timed on the estimate"
      exit 1
    }
    lappend differences [expr {[dict get $estimate $pin] - $slack}]
  }
  puts [format "BIAS scale %.2f: estimate minus SPEF, quartiles %.3f %.3f %.3f ns, worst slack %.3f ns" \
    $scale [quantile $differences 0.25] [quantile $differences 0.5] [quantile $differences 0.75] \
    [tcl::mathfunc::min {*}[dict values $estimate]]]
}
puts "BIAS DONE"
