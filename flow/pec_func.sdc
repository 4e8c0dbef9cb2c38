# Reutlingen-PEC constraints, functional mode

set core_period 8.333
set cfg_period [expr {2 * $core_period}]

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# configuration clock
# The divider sits outside the block, so cfg_clk enters on its own port. We
# declare it as generated from the core clock port so that paths between the
# domains are timed as the synchronous 2:1 transfers they are.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_ports cfg_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# mode pins
if {[info exists ::env(PEC_FLOW)]} {
  # The flow leaves both pins free, so that placement and repair also see the
  # shift paths into the scan inputs. The pins' own paths are static in the
  # functional mode and have 40 ns in shift, where sign-off times them, so the
  # flow gives them four core cycles, about the 30 ns that shift allows.
  set_multicycle_path -setup 4 -from [get_ports {scan_en test_mode}]
  # hold stays at the launch edge, counted in capture cycles for both clocks
  set_multicycle_path -hold -end 3 -from [get_ports {scan_en test_mode}]
} else {
  # functional mode: no shift, reset synchronisers in use
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {shot_in_ready shot_out_valid shot_out_data* shot_out_last}]
set_load 0.020 [get_ports {axil_*ready axil_bvalid axil_bresp* axil_rvalid axil_rdata* axil_rresp*}]
set_load 0.020 [get_ports {scan_out* scan_cfg_out}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# shot link
set shot_in [get_ports {shot_in_valid shot_in_data* shot_in_last}]
set_input_delay {*}$core_outside -max 3.0 $shot_in
set_input_delay {*}$core_outside -min 0.0 $shot_in
set_output_delay {*}$core_outside -max 3.0 [get_ports shot_in_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports shot_in_ready]

# corrected link
set shot_out [get_ports {shot_out_valid shot_out_data* shot_out_last}]
set_input_delay {*}$core_outside -max 3.3 [get_ports shot_out_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports shot_out_ready]
set_output_delay {*}$core_outside -max 3.3 $shot_out
set_output_delay {*}$core_outside -min 0.0 $shot_out

# AXI4-Lite
set axil_in [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready
  axil_arvalid axil_araddr* axil_rready}]
set axil_out [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready
  axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay {*}$cfg_outside -max 8.3 $axil_in
set_input_delay {*}$cfg_outside -min 0.0 $axil_in
set_output_delay {*}$cfg_outside -max 8.3 $axil_out
set_output_delay {*}$cfg_outside -min 0.0 $axil_out

# test ports, a quarter of the period
set core_test [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_test
set_input_delay {*}$core_outside -min 0.0 $core_test
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
set_input_delay {*}$cfg_outside -max [expr {0.25 * $cfg_period}] [get_ports scan_cfg_in]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports scan_cfg_in]
set_output_delay {*}$cfg_outside -max [expr {0.25 * $cfg_period}] [get_ports scan_cfg_out]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports scan_cfg_out]

# resets, tied to a clock only so that the synchronisers' first stages count as timed
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0.0 [get_ports cfg_rst_n]
# Both reset pins are asynchronous. Assertion reaches the registers directly
# and release goes through each domain's synchroniser, so every path from the
# pins is only bounded, to one core cycle, in place of the clocked check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# The pins change at any time, so their paths have no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# reserve for the late changes
if {[info exists ::env(PEC_FLOW)]} {
  # The output stages of the interpolator and the updater must keep 1.0 ns of
  # setup slack for the rounding and clamp changes, which come as ECOs on the
  # routed database. The flow alone sees the tighter bound, so repair and
  # placement keep the room. Sign-off times these paths at the full period.
  set reserve_pins [get_pins {update_path.interpolator.level_fine*/D update_path.interpolator.level_32*/D
    update_path.interpolator.level_16*/D update_path.updater.upd_wd_wr_data*/D
    update_path.updater.handover_word*/D update_path.updater.sat_event*/D}]
  set_max_delay [expr {$core_period - 1.0}] -to $reserve_pins
}
