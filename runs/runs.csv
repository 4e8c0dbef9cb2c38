run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
trial_place_1,24be965+flow,detailed placement,-1.778,-664.769,-0.683,6508,not run,2797115,"trial outline 3330 x 1110 um, 78% utilization, slow corner, placement parasitics, ideal clocks; overflow after 10 global-route rip-up rounds"
pdn_rail_channels,development netlist,power grid (failed),not run,not run,not run,not run,not run,not run,"PDN-0179, 80 rail channels unjoined; core Metal5 stripes removed"
macro_upright,development netlist,floorplan (failed),not run,not run,not run,not run,not run,not run,"MPL-0034 on upright macros; placed through the database"
stock_macro_placer,first RTL,floorplan (failed),not run,not run,not run,not run,not run,not run,"MPL-0065 from the stock macro placer; step skipped"
reset_endpoints,first RTL,global placement (failed),not run,not run,not run,not run,not run,not run,"FLW-9104, 4 unconstrained synchroniser inputs; zero input delay on the reset pins"
detailed_placement_optimiser,first RTL,detailed placement,-1.651,-2169.4,-0.668,not run,not run,2791000,"optimiser crashed (DPL); legalizer alone clean; scan_en paths worst"
scan_enable_false_path,24be965+flow,global placement (failed),not run,not run,not run,not run,not run,not run,"FLW-9104, 11527 scan-enable pins unconstrained; multicycle instead"
ci_place_1,29518c2,detailed placement,-2.168,-944.057,not run,not run,not run,2810830,"die 4220.64 x 1421.28 um, core 4200.48 x 1398.60 um, 48% utilization, slow corner, placement parasitics, ideal clocks; worst path engine_buffer select through the shot-buffer read mux into the interpolator queue"
place_2,d686915+flow,detailed placement,-2.036,-1093.3,-0.664,145,not run,2806820,"3:1 die 4237.92 x 1412.64 um, 47.8% utilization, loader channel 300 um, convolution channel 360 um; slow corner, placement parasitics, ideal clocks; overflow after 10 global-route rip-up rounds"
place_3,2df0b7a+flow,detailed placement,-0.116,-0.380,not run,not run,not run,2726446,"RTL retimed (updater stages, interpolator weighting, shot-buffer select, queue ring); setup repair before legalisation; output stages held 1.0 ns short in the flow; ABC delay script, 104,725 cells; functional-mode WNS, reserve 0.79 ns interpolator, 0.32 ns updater"
place_4,2df0b7a+flow,detailed placement,-1.093,-154.7,not run,not run,not run,2747105,"as place_3 with ABC's area script, 82,680 cells; repair stalled on the interpolator output stage"
clock_tree_trial,d686915+flow,clock tree,-1.130,-1022.6,0.050,not run,not run,2966763,"trial placement before the update-path retiming, die 4237.92 x 1412.64 um; setup repaired on the worst endpoint only (TNS_END_PERCENT=0); both corners, placement parasitics; insertion delay 3.16 ns core_clk and 3.21 ns cfg_clk at slow, register spread 0.49 ns; 1237 hold buffers; 2 clock nets over fanout 8 and 0.30 ns clock slew at 9 cfg_clk registers, mended in flow/clock.tcl afterwards"
global_route_1,d686915+flow,global route (failed),not run,not run,not run,15,not run,2966763,"Metal2/3/4/5 kept back 65/50/15/15%; GRT-0116 after 30 rounds, short of horizontal tracks over SB1's macro grid and below SB1"
global_route_2,d686915+flow,global route,-7.798,-2387.4,-2.105,0,not run,2966763,"Metal3 40% and Metal5 5% kept back; zero overflow after 30 rounds through detours at SB1 (SRAM outputs up to 0.56 pF); repair_timing at global route crashed in pin access (signal 11), rerun with SKIP_INCREMENTAL_REPAIR=1; 801 antenna violations with a 20% margin cleared by 236 jumpers and 658 diodes; hold as the flow's metric gives it, worst removal path -0.69 ns"
pdn_metal5_restored,d686915+flow,power grid,not run,not run,not run,not run,not run,not run,"scratch floorplan only; Metal5 core stripes centred between rails (offset 20.79 um, pitch 75.6 um) and rows under 25 um removed; all shapes connected; committed grid unchanged"
detailed_route_trial,d686915+flow,detailed route (running),not run,not run,not run,0,7523 after iteration 1,2966763,"from global_route_2; 769657 filler cells placed before routing; 7 threads; 34140 violations after iteration 0 (21 min), 7523 after iteration 1 (19 min, 8.1 GB); later iterations, antenna check and GDS not finished when recorded"
cts_1,22aac0d,clock tree,-0.334,not read,0.050,not run,not run,not read,"place_3 database; flow view (output stages held 1.0 ns short); 1,234 hold buffers; core_clk 3.081 ns and cfg_clk 3.113 ns mean arrival"
route_1,22aac0d,global route (failed),not read,not read,not read,0,not run,not read,"zero overflow, then the repair after global routing (366 buffers) and GRT-0232 in the incremental route"
route_2,22aac0d,global route,-4.88,-1123.5,not read,0,not run,not read,"repair after global routing skipped; 324 slew and capacitance misses left; 586 antenna faults repaired"
route_2_drt,22aac0d,detailed route (failed),not read,not read,not read,0,9,not read,"30,690 to 9 violations in six iterations (52 min, 8 threads, 8.2 GB), then DPL-0036 in the post-route antenna repair: fillers leave diodes no site"
route_3,7398448,detailed route,not read,not read,not read,0,9,not read,"from route_2's global route, 14 threads, 37 min, 9.7 GB; 6 Metal2 spacing and 3 shorts left; 48 antenna nets; no post-route antenna rounds"
signoff_1,b4e4f4a,sign-off (partial),-7.532,not read,-0.438,0,9,not read,"route_3 database; func slow setup 1,116 endpoints listed, fast hold 195; antenna 48 nets; gatesim, equiv, rtl, crossings, structure (after allows), grid, placement, macros, power pass; electrical 470 slew and 166 capacitance pins; drc, lvs, routing, ir not finished"
place_5,1abf457,detailed placement,-0.181,-3.855,not read,not run,not run,2712000,"coarse banks flat at the east end, shot buffers centred in height, 528 SRAM read registers moved beside their pins; slow corner, placement parasitics, functional view; output stages 0.495 ns (interpolator) and 0.198 ns (updater); 46.2% utilization; rebuilt from a clean build at ee5ec18 (build p8) with the same figures"
cts_2,1abf457,clock tree,not read,not read,not read,not run,not run,2849000,"place_5 database; 1,237 hold buffers; own clock check passes (core_clk 3.103/3.316/3.636 ns, cfg_clk +0.062 ns, every SRAM within 0.3 ns of its read registers); the p8 rebuild repeated it exactly"
route_4,ee5ec18,GDS,-0.03,-0.03,not read,0,0,2882000,"clean rebuild (build p8, 8 threads): global route 14 min, zero overflow, repair after global routing 27 + 181 buffers and 7 hold buffers (flow view -0.083 ns); detailed route 39 min with one antenna round, 0 violations, 0 antenna nets; flow view after finish -0.03 ns"
route_5,a9d794f,global route (failed),-0.320,not read,not read,0,not run,not read,"cts_2 plus buffer chains to 10 far clock gates; repair after global routing ended at -0.320 ns (flow view) and its incremental route stopped with GRT-0116; change withdrawn"
signoff_2,a9d794f,sign-off (DRC unfinished),-0.676,-11.05,-0.055,0,not finished,2882000,"full run on route_4, both modes, slow/typ/fast; 158 setup and 42 hold endpoints; 60 slew and 16 capacitance pins; cfg_clk port skew 0.502 ns; antenna, routing, lvs, ir and the SDC checks pass"
eco_1,02e7659,ECO and GDS,-1.245,-364.6,pass,0,0,not read,"repair against sign-off's SPEF of route_4: 42 + 254 hold buffers, 45 resized, 2,995 nets routed again, no antenna net; sign-off (signoff_3, partial, stopped in the DRC): hold clean, 5 capacitance and 43 slew pins, setup worse through new sg13g2_buf_1/buf_2 fanout buffers; not used"
eco_2,147cf8e,ECO and GDS,-0.416,-17.5,pass,0,0,not read,"eco_1 with sg13g2_buf_1/buf_2 kept out and 0.3 ns setup margin: 42 + 254 hold buffers, 87 resized, 3,095 nets routed again, no antenna net; sign-off --only slack, electrical, clocks, antenna, routing: setup 196 endpoints, hold clean, 4 capacitance and 38 slew pins, recovery in shift -0.648 ns on 169 endpoints (new); not used"
route_6,ee5ec18,GDS,-0.03,-0.03,not read,0,0,2882000,"rebuild of route_4 from an empty build folder on a new machine (build p8, 8 threads): global route 29 min with the same demand per layer and zero overflow, 27 + 181 repair buffers and 7 hold buffers; detailed route 1 h 45 min with two antenna rounds, 0 violations, 0 antenna nets; flow view after finish -0.03 ns; about 3 h 30 min to GDS"
signoff_4,e52eb4b,sign-off (full),-0.676,-11.05,-0.055,0,0,2882000,"full run on route_6 with --record, both modes, slow/typ/fast, -j 10, 60 min: SIGNOFF OPEN, 25 checks pass including drc (the kit's main rules, 54 min; extra rules left out over 10,000 cells), goals and lvs; open size, slack (158 setup endpoints; hold 42 fast, 3 slow, 5 typical), electrical (60 slew, 16 capacitance pins at slow), clocks (cfg_clk port skew 0.502 ns)"
rc_calibration,c14aae4,fit,not read,not read,not read,not run,not run,not read,"route_6's routed database and sign-off's SPEF: layer R 0.43 to 0.44 ohm/um, C 0.171 to 0.181 fF/um slow and 0.134 to 0.142 fast, 20 ohm vias; slow-corner setup from the placement estimate -0.067 ns with flow/rc.tcl against +0.104 with the platform's values and -0.676 with sign-off's SPEF"
size_p8,e199fef,sign-off (size only),not read,not read,not read,not run,not run,not read,"signoff --only lock,size on route_6's netlist against the planned 105,000 cells: pass (104,725 logic cells)"
route_7,f55524e,global route (failed),-0.742,-19.1,0.050,0,not run,2729000,"build p10 from an empty folder, 8 threads: Metal5 core stripes, flow/rc.tcl, 20% slew and capacitance margins, SRAM input drivers and read clock gates beside their macros; placed 46.4%; after the tree -0.229 ns on 135 endpoints (shot count to window_tag); first global route 0 overflow; repair after global routing 305 buffers, 370 hold buffers, -0.742 ns on the output-stage reserve; incremental route GRT-0116 over SB1; stopped"
route_8,9fe750c,final (GDS),-0.179,-5.84,-0.001,0,0,2900520,"build p11, RTL 0ac3bcd, 8 threads: flow's own final report; after the tree -0.430 ns on 284 endpoints (SB0 read registers to window tags, 0.456 ns of clock skew); first global route 0 overflow, repair after global routing 107 buffers, 146 sized, 192 hold buffers, reserve left out, incremental routes 0 overflow; detailed route 0 violations in 42 min, 0 antenna nets; flow's IR drop 4.15% VDD, 4.58% VSS"
p11_final,9fe750c,sign-off (partial),-0.458,-73.83,-0.032,0,0,not read,"signoff --only parasitics,slack,electrical,clocks,routing on route_8's final database, -j 7: parasitics pass; slack open (420 setup endpoints slow, hold 4 fast in both modes); electrical open (3 slew, 2 capacitance pins); clocks open (core_clk port skew 0.588 ns, fb11.rdata[63]); routing pass (6 of 6, 2,273 s); reserve check 0.633 / 1.053 ns; clock check CB1 0.621, FB10 0.552, FB11 0.634 ns"
postroute_p11_1,9fe750c,post-route round 1 (failed),-0.458,-74.44,-0.032,not run,not run,not read,"make postroute on route_8: func session with the reserve held started at 653 endpoints; setup repair stopped with GRT-0703 at iteration 108 (suspected: a buffer removal merging two nets' routes, not confirmed); setup repair now skips buffer removal"
p11_ir,9fe750c,sign-off (ir only),not read,not read,not read,not read,not read,not read,"signoff --only ir on route_8's final database, -j 4, 29 min: pass, VDD 0.157% (1.88 mV), VSS 0.113% (1.35 mV), at most 3%, static with the supplies on the TopMetal2 pin shapes"
p11_round1,9fe750c,sign-off (partial),-0.425,-64.81,-0.028,0,not run,not read,"round 1 of the post-route stage on route_8 (repair sessions of the previous session, estimate unscaled, no read clock step), route session run again, signoff --only parasitics,slack,clocks,electrical -j 4: setup 245 endpoints, hold 2 (cb1.rdata[28] to a scan data pin), 1 capacitance pin, core_clk port skew 0.588 ns"
rc_bias_p11,c758fd9,estimate against SPEF,-0.458,not read,not read,not run,not run,not read,"scripts/rc_bias.tcl on route_8's final database: 1,213 endpoints within 0.3 ns; data nets on the estimate read 0.150 ns better in the median at scale 1.00, 0.017 ns worse at 1.05 (quartiles -0.104/+0.003)"
postroute_p12,1c8ef90,post-route stage (2 rounds),-0.439,-71.33,0.048,not read,0,not read,"build p12 = p11 up to finishing, make postroute, 8 threads: read clock step CB1/FB10/FB11 4/4/5 buffers; round 1 662+0+80 instances, route 0 violations, 1 antenna round; round 2 read round 1 at -0.439 ns (figures here) and changed 51+0+6 instances; stage stamp written"
p12r1,1c8ef90,sign-off (full),-0.439,-71.33,0.048,0,0,1956900,"full sign-off of round 1's database, -j 4, 5,907 s, --record: 26 pass; slack open (setup 242 endpoints, hold met everywhere), electrical open (sb1.rdata[30] 307.5 fF), clocks failed on a stale pending row only (port skew 0.335 ns passes); DRC, LVS, equiv, IR 0.157% pass; own checks: scan shift, floorplan, reserve 1.188/1.116 ns pass, clock check fails on the clocks' means 0.253 ns apart"
skew_trial_p11,6fd1c74,useful skew trial,-0.425,-59.71,not read,not run,not run,not read,"flow/postroute_skew.tcl on round 1 of p11 with its slow SPEF: 8 leaves later, TNS -64.81 -> -59.71 ns, 245 -> 237 endpoints, worst unchanged; not in the stage"
eco_clamp_p12,98e2e07,ECO patch (failed),-0.584,not read,-0.066,not run,not run,not read,"make eco-clamp on route_8's final database, 4 threads: cones 577 added / 513 removed (updater Newton registers among the changed inputs), 33 taps, after repair 639 instances; stopped at the 300-instance bound (FLW-9189)"
p12_round2,1c8ef90,sign-off (partial),-0.435,-70.37,0.048,0,not run,not read,"round 2's stamped result of the post-route stage in build p12, signoff --only parasitics,slack,clocks,electrical -j 8: setup 242 endpoints, hold met, 1 capacitance pin (sb1.rdata[30]); clocks pass (16 of 16)"
p11_extra_drc,9fe750c,sign-off (extra DRC),not read,not read,not read,not read,0 in 4 of 6 decks,not read,"make signoff-extra-drc's command on route_8's final database, -j 3, from 18:25: LU.a, LU.d, LU.d1 and an 88-rule deck 0 errors; the 179-rule and 2-rule decks not finished after 5.0 h"
eco_cones_h20,94441ac,ECO patch (2),-0.584,not read,-0.066,0,not run,not read,"make eco-clamp and eco-rounding on route_8's final database (build h20, BASE_STAGE=final, 4 threads) with flops paired by function in scripts/eco_cones.py: clamp 27 changed inputs, 4/0 registers added/removed, 111 gates, 170 instances; rounding 48 inputs, 190 gates, 203 instances; both routed with 0 violations and 0 antenna nets; setup after repair -0.584 (clamp) and -0.568 ns (rounding), hold -0.066 / -0.003 ns; sign-off not run"
model_exact_h31,c9db105,bench,not read,not read,not read,not run,not run,not read,"model/pec_model.py against the RTL of 0ac3bcd, 2 threads: 36 tiles of the case files, tile and build cycles equal in every one (0 to 9 cycles apart before); signoff --only bench 15 of 15, bench_tile_cycles 4,870; +estimate_skew=1 and -1 fail the workload, build and edges runs; coverage and mutants not run again"
eco_timing_h20,c331328,ECO patch sessions (2),-0.709,not read,-0.003,not run,not run,not read,"flow/eco_patch.tcl with timing-weighted placement of new gates near failing, scan-link buffers and reset-root neighbours for new flops, flow/eco_shift.tcl for the shift mode, build h20 on route_8 final, 2 threads: clamp 181 instances, setup through new cells -0.584 -> -0.709 ns; rounding 194 instances, -0.157 -> +0.072 ns; hold -0.066 -> -0.003 ns (base path); shift recovery -0.831 -> -0.139 ns; not routed, no sign-off"
read_advance_trial,24b6fdc,post-route session trial,-0.199,-3.35,not read,not run,not run,not read,"read clock step, launch registers earlier, skew leaves and long-route split on round 2 of build p12 with its sign-off SPEF, slow corner only, 4 threads, no repair: -0.435 -> -0.279 ns (TNS -70.4 -> -30.5) after the read clock gates, -0.196 after sb_select 2 levels earlier, -0.199 ns (TNS -3.35) after 48 leaves later; skew_leaves had found no bus-bit register before"
postroute_p13,94a4f90,post-route stage round 1 (by hand),-0.199,-9.38,-0.028,not read,0,not read,"build p13 = route_8 to finishing, 8 threads: the stage at 24b6fdc stopped with EST-0104 in round 1's second functional session; fixed in 94a4f90 and that session and the route session run from round1_shift.odb by make -n's commands; SB0/SB1 read clock gates up 4 and 3 buffers, session views -0.458 -> -0.248, -0.183 -> -0.229 ns; route 0 violations, 1 antenna net; round 2 not run, no stage stamp"
p12_extra_drc,1c8ef90,sign-off (extra DRC),not read,not read,not read,not read,0 in 4 of 6 decks,not read,"signoff --only drc -D decks=extra on round 2 of build p12, -j 3, from 01:58: four decks (extra1, extra2, extra3, extra5) without a marker by 05:13; extra0 (179 rules) and extra4 (2 rules) not finished when the session landed, after about 5.8 h"
postroute_p14,da6b3b7,post-route stage round 1 (stopped),-0.065,-0.224,0.004,not read,not read,not read,"build p14 = route_8 to finishing, make postroute, 8 threads, read clock gates up to a 0.4 ns gap, launch registers earlier, skew leaves, long-route split: first functional session -0.458 -> -0.065 ns (TNS -0.224, 7 registers earlier, 96 leaves later, 3 nets split, capacitance 0), shift hold 0.004 ns at fast, second functional session read +0.003 ns; session figures on estimates; the route session was still running when the session landed, so nothing was extracted or signed off"
p13r1,94a4f90,sign-off (full),-0.199,-9.38,-0.028,0,0,not read,"full sign-off of build p13 (round 1 with the read clock gates of SB0 and SB1 moved up 4 and 3 buffers), -j 4, 5,512 s, --record: SIGNOFF OPEN, 27 pass; setup 158 endpoints all from sb_select; hold -0.028 ns on sb0.rdata[2] to exp_shot[4] SCD in both modes; 1 capacitance pin (sb1.rdata[30]); clocks, DRC, LVS, equiv, IR 0.16% pass; own checks: scan, floorplan, reserve 1.083/1.116 ns pass, clock check fails (SB0 gap 0.530 ns, means 0.252 ns)"
schedule_five_files,36aa85a,RTL (schedule check),not read,not read,not read,not read,not read,not read,"scripts/schedule_check.sh with the build run's file list cut back to the five build files (random_tiles.hex left out, scratch copy only): build run 4,179 of 11,652 shots over 14 cycles, longest 22, the figures listed before; with random_tiles.hex 6,484 of 13,968, longest 23, which schedule-listed now holds (commit 6645d2a)"
bench_bounds,757308c,RTL (bench),not read,not read,not read,not read,not read,not read,"signoff --only lock,design,bench -j 3 with the bench's tile and build bounds recounted (no-stall P(2N + 543) + 11, worst P(6N + 535) + 11, builds N + 8 to N + 9 in writing order, at most 2N + 4): 15 of 15 items pass in 149 s; bad case with the writing-order build held to N + 8 fails on build_same_cell.hex (521 cycles)"
ci_par,6645d2a+patch,CI trial,not read,not read,not read,not read,not read,not read,"make ci with its parts side by side (make -j 2, 4 threads in all) on a clean clone, empty HOME: exit 0 in 6,623 s; bench 446 s, coverage 459 s, mutants 1,349 s (-j 2), synthesis 4.4 min, floorplan 5.2 min, place 80.8 min (global placement 18.3, repair step 55.4 of which flow/place_repair.tcl 40.8, legalization 6.8), early 5.8 min, schedule-listed 7.9 min; on build p14's globally placed database the early run and scan shift pass and the floorplan check fails (5 cells in SRAM pin keep-outs); patch not landed"
p15r1,80dc590,sign-off (timing classes),-0.130,-0.729,-0.014,0,not read,not read,"signoff --only parasitics,slack,clocks,electrical on round 1 of build p15 (0.3 ns gap bound, launch registers earlier, 98 leaves later, 3 nets split, hold repaired to 0.1 ns), -j 3, 1,685 s: setup 20 endpoints (18 from sb_select); hold 1 pin (sb1.rdata[41] to queue_word[2][41]); capacitance 0; clock slew 166.1 ps at typical on column_fy[13] CLK; own checks: reserve 1.055/1.119 ns pass, clock check fails on the means (0.269 ns), SRAM gaps pass (SB0 0.329, SB1 0.467)"
eco_repair_h20_clamp,80dc590+eco,ECO route and post-route round 1 sessions (stopped),-0.454,-75.58,-0.029,0,0,not read,"make eco-clamp BUILD=build/h20 BASE_STAGE=final, 2 threads: launch buffers for far base loads (11), repair buffer chains cut back (15 removed); patch session through new cells -0.709 -> -0.285 ns on placement parasitics, 186 instances; route 0 violations, 3 antenna nets, 4 diodes, then 0; on sign-off's SPEF before repair through new cells setup -0.253 ns (handover_word[9]), hold 0.176 ns, figures in the row are the base's own; round 1 sessions -0.454 -> -0.466 ns, 1,455 + 4 + 212 instances, eco_count 939 added or moved (FLW-9199); route session not run"
eco_repair_h20_rounding,80dc590+eco,ECO route and post-route round 1 (stopped in antenna round),-0.458,-75.30,-0.030,0,0,not read,"make eco-rounding BUILD=build/h20 BASE_STAGE=final, 2 threads: patch session through new cells +0.052 ns (was +0.072), 203 instances, 11 launch buffers, 10 chained repair buffers removed; route 0 violations, 0 antenna nets; on sign-off's SPEF before repair through new cells setup -0.177 ns (level_fine[15]), hold 0.492 ns, row figures the base's own; round 1 sessions -0.458 -> -0.466 ns, 1,367 + 6 + 58 instances, eco_count 884 added or moved; route session 3,116 nets, 4,926 -> 0 violations in 53 min, 11 antenna nets; stopped before GDS"
postroute_p15,80dc590,post-route stage (two rounds),-0.134,-0.752,0.100,not read,0,not read,"build p15 = route_8 to finishing, make postroute, 8 threads, from 08:59: round 1 sessions -0.458 -> -0.224 -> -0.086 ns (TNS -0.306, 1,661 + 52 + 127 instances, hold repaired to 0.100 ns), route 0 violations and 0 antenna nets; round 2 on round 1's SPEF -0.130 ns, after its clock moves (SB1 gate one buffer, 5 launch registers, 3 leaves) and repair -0.157 then -0.134 ns (TNS -0.752) on estimates, route 0 violations; session figures; round 2's result not signed off when the session landed"
p15,80dc590,sign-off (full),-0.105,-0.353,-0.0008,0,0,not read,"full sign-off of build p15 (both rounds of the post-route stage), -j 12, --record, 2,821 s: SIGNOFF OPEN, 27 pass (DRC, LVS, routing among them), slack and clocks open on the pending list; setup 7 endpoints from sb_select, hold 1 pin (sb1.rdata[41] to queue_word[2][41]) in both modes, clock slew 165.8 ps at typical on column_fy[13] CLK, electrical pass, IR 0.16% VDD / 0.11% VSS; own checks: scan shift and floorplan pass, reserve 1.106/1.121 ns pass, clock check fails on the means (0.272 ns)"
ci_gp,169fd98+patch,CI trial,not read,not read,not read,not read,not read,not read,"make -k ci through global placement and legalization (make ci-place, no place repair), parts side by side: .ci/run CI_JOBS=2 NUM_CORES=1 SIGNOFF_JOBS=1 under taskset on 3 cores, clean clone, empty HOME: exit 0 in 2,769 s; bench, coverage and mutants 40.7 min, synthesis 4.8, floorplan 4.6, global placement 14.4, legalization 0.5, early 5.5, floorplan check 1.4 (utilization 46.1%, 0 cells in pin keep-outs), scan shift 5.1 and 5.4, schedule-listed 7.0; full width (5 jobs, 15 threads) estimated at 30 min, not measured"
ci_land,0745103,CI trial,not read,not read,not read,not read,not read,not read,"make -k ci on a clean clone, empty HOME: .ci/run CI_JOBS=5 NUM_CORES=2 SIGNOFF_JOBS=2 under taskset on 4 cores beside build p16: exit 0 in 1,533 s; bench 319 s, coverage 322 s, mutants 1,091 s; FLOORPLAN PASS, SCAN PASS, XCHECK PASS, schedule miss as listed, early 3 classes pass; lock N/A (no lock beside the clone)"
eco_bound_h60_clamp,169fd98+eco,ECO route and post-route round 1 (stopped),-0.180,-0.996,-0.001,0,0,not read,"make eco-clamp BUILD=build/h60 BASE_STAGE=postroute, 2 threads; h60 is a copy of build p15, whose database stands in for the base; patch session with the clamp select split (sg13g2_nand3_1 with 12 loads -> sg13g2_and3_2 and 2 inverters) and fanout taps: through new cells -1.335 -> -0.675 ns before repair, -0.175 ns after (the stage as it was stopped with GRT-0703), fanout pins 7 -> 0, 193 instances; route 0 violations, two antenna rounds (5 and 1 diodes), then 0 antenna nets; round 1 func session on sign-off's SPEF -0.180 ns (handover_word[15], base's own -0.105 ns), bounded to 199 revision cells, stopped in setup repair with RSZ-0074 on eco_clamp_42_Y; no count, no sign-off"
eco_bound_h60_rounding,169fd98+eco,ECO stage (both post-route rounds) and sign-off (not finished),-0.105,-0.353,-0.001,0,0,not read,"make eco-rounding BUILD=build/h60 BASE_STAGE=postroute, 2 threads; h60 is a copy of build p15, whose database stands in for the base; patch session +0.056 ns through new cells, 201 instances; route 0 violations, 0 antenna nets; repair bounded to the revision's 201 cells: round 1 2 instances resized, round 2 none, setup -0.105 ns (TNS -0.353) and hold -0.001 ns are the base's own; eco_count 201 added, 0 moved; make signoff-eco-rounding -j 3: lock, design, size, structure, equiv, placement, antenna, frozen pass; bench fails 10 of 16 (the patched bench's reference and the case files of the patched model differ, e.g. workload tile 0 shot 0 239d against 239f), power and ir error on the same workload; the signoff process was ended by the out-of-memory killer during DRC after 25 min, so the rest was not judged; --only parasitics,slack,electrical -j 3 then: setup -0.105 ns on 7 endpoints (TNS -0.353) and hold -0.0008 ns on 1, p15's own misses, electrical 19 of 19 pass; scan shift passes (11,679 registers on the chains)"
p16r1,0e2c93d,post-route round 1,-0.167,-1.430,0.028,not read,0,not read,"build p16 = route_8's final database (stage keys of main), make postroute from 16:04 at 8 threads; round 1 sessions -0.458 -> -0.224 -> -0.086 ns on estimates (1,704 + 16 + 81 instances), one sg13g2_buf_2 at cfg_clk's root (means 0.231 -> 0.056 ns in the session), six launch registers earlier, 99 + 5 leaves later; the third session stopped on a buffer name clash at e80eabf and was resumed from round1_shift.odb at 0e2c93d; route 0 violations; figures from round 2's first session on sign-off's SPEF of round 1 (setup, TNS, hold at fast); own checks on that SPEF: clock PASS (means 0.166 ns apart), reserve 1.181/1.116 ns PASS"
p16,0e2c93d,sign-off (full),-0.159,-1.212,0.075,0,0,1968480,"full sign-off of build p16 (both rounds of the post-route stage), -j 12, --record, 2,990 s: SIGNOFF FAIL only on the stale pending row of clocks (removed), 27 pass (DRC, LVS, routing, antenna, equiv, electrical, IR 0.16% VDD / 0.11% VSS), slack open: setup 29 endpoints, all from sb_select to window_tag; hold met in both modes; own checks: clock PASS (means 0.172 ns apart, SB1 gap 0.427 ns), reserve 1.160/1.118 ns PASS, scan shift PASS, floorplan PASS (routed fill 49.6%)"
p16_pending,0e2c93d,sign-off (clocks and slack),-0.159,-1.212,0.075,not read,not read,not read,"signoff --only clocks,slack on build p16 after the clocks pending row was removed, -j 8, 996 s: clocks PASS 16 of 16, slack open (setup -0.159 ns on 29 endpoints from sb_select, as run p16)"
ci_head,c17b622,CI trial,not read,not read,not read,not read,not read,not read,"make -k ci on a clean clone, empty HOME, .ci/run with the default counts (5 jobs, flow 6 threads, sign-off 4) beside a 2-thread views run: exit 0 in 1,274 s; bench 190 s, coverage 269 s, mutants 626 s; early 3 classes pass; lock N/A (no lock beside the clone)"
views_p16,c17b622,hand-off views,-0.159,not read,not read,not read,not read,not read,"make views BUILD=build/p16 SIGNOFF_JOBS=2 on the base: extraction, three Liberty sessions, func and shift SDC, readbacks (func setup -0.159 ns at slow, as sign-off), views_check 11 files 264 ports 345 arcs 0 findings VIEWS PASS; make lef-check LEF PASS, strap-cover bad case LEF FAIL"
p16_extra_drc,980dcbb,sign-off (extra DRC),not read,not read,not read,not read,0 in 2 of 6 decks,not read,"make signoff-extra-drc BUILD=build/p16 SIGNOFF_JOBS=3 from 21:51, the session's first run: LU.a (extra1) 0 errors in 2,610 s, LU.d (extra2) 0 in 2,678 s; extra0 (179 rules) and extra4 (LU.c, LU.c1) not finished after 2 h 04 min, extra3 (LU.d1) after 36 min, extra5 (88 rules) not started; ended by hand at 00:08 to give memory and cores to build p17's sign-off, since p17 replaced p16 as the base"
eco_p16,52d2c61,ECO route and post-route round 1 (stopped),-0.164,-1.766,0.075,0,0,not read,"make -j 2 eco-rounding eco-clamp BUILD=build/p16 BASE_STAGE=postroute NUM_CORES=4 SIGNOFF_JOBS=4 from 21:59; rounding: 190 cells added, route 337 -> 0 violations, no antenna net, round 1 func -0.159 ns (the base's sb_select miss) with 3 instances, route 7 nets 0 violations, then do-6_report ran beside do-gds under make -j 2 and do-gds stopped on the missing 6_final.def; clamp: 118 added and 58 removed in the patch session, 30 held nets tapped, route 146 -> 0, no antenna net; round 1 func -0.177 -> -0.164 ns (worst again sb_select, 5 ps later on its leaf), RSZ-0074 on eco_clamp_42_Y and eco_clamp_36_Y each held by FLW-9203 and the repair went on; ended by hand in round 1's route when p17 replaced the base; no count, no sign-off"
p17_round3,dd19cbd,post-route closing round,0.047,0.000,0.100,0,0,not read,"build p17 = copy of build p16; round 3 by hand with the commands of make -n postroute at dd19cbd, 4 threads, on p16's postroute.odb and its extraction (postroute_parasitics_3, made at 298eb5d of the same database); func session on the SPEF: sb_select 3 levels earlier (its paths -0.159 -> +0.311 ns), 8 leaves later (9 sg13g2_buf_8), 3 hold buffers, setup -0.159 -> +0.047 ns; shift session hold 0.075 -> 0.100 ns, 0 instances; route 82 nets 298 -> 0 violations, 0 antenna nets; three earlier versions of the round (298eb5d, 3544bef, 387e0f9) stopped in their route sessions after their functional session read -0.063, -0.063 and +0.027 ns"
p17,2cdd963,sign-off (full),0.045,0.000,0.075,0,0,1968830,"full sign-off of build p17, -j 6, --record, 4,000 s beside the revisions' ECO runs: SIGNOFF PASS, 29 pass (slack, clocks, DRC, LVS, routing, antenna, equiv, electrical, IR 0.157% VDD / 0.107% VSS); setup +0.045 ns func slow (sb1.rdata[62] to window_tag[89]), shift +0.542 ns, hold 0.075 ns fast both modes; own checks: CLOCK PASS (spread 0.905 ns, cfg_clk 0.172 ns early, SB1 0.428 ns), RESERVE PASS (1.159 / 1.128 ns), SCAN PASS, FLOORPLAN PASS (routed fill 49.6%); a first full run at -j 5 was stopped before DRC to remove the slack pending row"
eco_p17,85b1ca4,ECO stage on the base (rounding done; clamp stopped in round 2),0.007,0.000,0.075,0,0,not read,"make -j 2 eco-rounding eco-clamp BUILD=build/p17 BASE_STAGE=postroute NUM_CORES=4 SIGNOFF_JOBS=4 from 23:49; rounding: 190 cells in the patch session (through new cells -0.249 -> +0.081 ns on estimates), route 443 -> 0, no antenna net, rounds 1 and 2 +0.007 ns with no change, count 203 added 0 removed 0 moved; clamp: 118 added 58 removed, route 1,204 -> 0, 7 diodes, round 1 -0.135 -> -0.098 -> -0.090 ns with RSZ-0074 held twice (FLW-9203), round 1 route 0 violations; round 2 stopped at 02:24 in its extraction: no file build/p17/pec_clamp_signoff.json, which 63b58e6 made the configuration read and only signoff-eco made"
pec_rounding_p17,63b58e6,sign-off (full),0.007,0.000,0.075,0,0,1970925,"signoff run signoff/pec_rounding.toml -D build=build/p17 -D base=postroute -j 5 --record, 4,417 s: SIGNOFF PASS, 30 pass (equiv, frozen 0 changes, goals eco_instances 203 of 300, slack, clocks, DRC, LVS, routing, IR 0.157%); scan shift of the revision SCAN PASS; a first run at 52d2c61's configuration failed bench 6 of 16 (base case files) and was stopped"
views_p17,2cdd963,hand-off views (base and rounding),0.045,not read,0.264,not read,not read,not read,"make views BUILD=build/p17 SIGNOFF_JOBS=2: VIEWS PASS 11 files 264 ports 345 arcs, readback func +0.045 / 0.264 ns, shift +0.542 ns; views-check bad cases fail, LEF PASS and its bad case fails; make views-rounding BUILD=build/p17 BASE_STAGE=postroute at 63b58e6: VIEWS PASS, readback +0.007 ns"
ci_p17,de57346,CI trial,not read,not read,not read,not read,not read,not read,"clean clone of de57346, empty HOME, .ci/run with the default counts beside the rounding's sign-off (-j 5) and the clamp's ECO run (4 threads): exit 0 in 1,527 s"
ci_b170f30,b170f30,CI trial,not read,not read,not read,not read,not read,not read,"clean clone of b170f30, empty HOME, .ci/run with the default counts on an otherwise idle machine: exit 0 in 1,190 s"
eco_p17_round2,2480f9e,ECO post-route round 2 (clamp) and count,-0.100,-0.326,0.075,0,0,not read,"commands of make -n eco-clamp BUILD=build/p17 SIGNOFF_JOBS=4 from the round-2 extraction on, with PEC_POSTROUTE_REVISION=1 and PEC_REVISION_REPAIR_TCL set by hand (a first attempt without them put back the base's reserve, read -1.096 ns and stopped with RSZ-0074 unchanged); extraction of round 1's result -0.096 ns, round 2 -0.096 -> -0.100 ns with 2 instances, shift +0.508 ns, route 0 violations 0 antenna nets; count 200 added 58 removed 0 moved 0 resized; stamp eco_clamp-515df66a491283ff touched by the recipe's command"
pec_clamp_p17,2480f9e,sign-off (killed),-0.100,-0.336,not read,0,not run,not read,"signoff run signoff/pec_clamp.toml -D build=build/p17 -D base=postroute -j 5 --record beside the extra DRC decks and patch trials: killed by the out-of-memory killer at about 1,610 s, no record; passed lock, design, size, structure, bench 16/16, equiv 6/6, crossings, placement, antenna, coverage, frozen 6/6, parasitics, electrical 19/19, corners 12/12; FAIL slack: setup func slow -0.10018 ns product_digits[4] to handover_word[13], 8 of 24041 endpoints, 0.3361 ns in all; DRC, LVS, IR and the rest not reached"
clamp_patch_trials,2480f9e+trial,ECO patch session and closing-round trials (clamp on p17),-0.007,not read,not read,not read,not run,not read,"patch session alone on p17's base, 8 threads, estimate through new cells: -0.163 (2480f9e) -> -0.119 (select cloned) -> -0.072 (one-size select in 3 copies) -> -0.048 (launch gate beside its driver) -> -0.014 (new flops beside their D; a scan-enable fanout miss, then fixed) -> -0.007 ns (launch move only beside one-size drivers), landed as 04cebbf; rounding +0.081 -> +0.063 ns; closing-round trials on round 1's result: -0.100 (none), -0.092, -0.214, -0.053, -0.050 ns, not landed"
p17_extra_drc,2480f9e,DRC extra decks (p17),not read,not read,not read,not read,0 in 6 finished decks,not read,"make signoff-extra-drc BUILD=build/p17 SIGNOFF_JOBS=3 from 03:42 at the start of the session: LU.a 0 markers (2,452 s), LU.d 0 (2,798 s), LU.d1 0 (2,456 s), the 88-rule deck 0 (1,377 s), the nwell and nbulay tables 0 (1,513 s); not finished when stopped at 07:01 to free memory for the revisions' extractions: the 179-rule deck and LU.c/LU.c1 after 3 h 05 min each, the front-end tables (activ to thickgateox) after 8 min; klayout ignored SIGTERM and was ended with SIGKILL by PID"
pec_fresh,2480f9e,rebuild from an empty build folder (stopped in finishing),not read,not read,not read,not read,not run,not read,"make postroute BUILD=build/pec in a work tree at 2480f9e, nice 10, 8 threads, from 05:00 beside the other runs; stopped by its process group at 09:23 in the finishing stage; synth.v, floorplan.odb, placed.odb, cts.odb and routed.odb byte for byte (md5) those of build p17, under the same stage keys (route stage 5_route done 09:22)"
eco_p18,04cebbf,ECO stage on the base (both revisions),0.014,0.000,0.075,0,0,not read,"build p18 = p17's base under the same stamps (hard links, revision folders left out); make eco-clamp and make eco-rounding BUILD=build/p18 SIGNOFF_JOBS=4 at 04cebbf, 8 threads each, beside the rebuild and the extra DRC; rounding: patch +0.063 ns through new cells, route 0, rounds 1 and 2 +0.014 ns on sign-off's extraction with no change, count 203 added 0 removed 0 moved; clamp: patch -1.064 -> -0.007 ns, 184 added 58 removed, 10 gates beside one-size drivers, 2 selects cloned, 3 flops beside their data, route 0 violations 7 diodes, round 1 -0.038 -> +0.025 ns with 6 instances, route 0, round 2 extraction +0.016 ns (hold 0.075, shift +0.512) no change, count 184 added 58 removed 0 moved; the clamp's make held by SIGSTOP 08:21-08:35 for memory"
pec_rounding_p18,cda53db,sign-off (full),0.014,0.000,0.075,0,0,1970928,"signoff run signoff/pec_rounding.toml -D build=build/p18 -D base=postroute -j 6 --record, 3,962 s: SIGNOFF PASS, 30 pass; setup +0.014 ns column_fy[14] to level_fine[14], hold 0.075 ns, frozen 0 changes, eco_instances 203 of 300, IR 0.157% VDD / 0.107% VSS, DRC 590 rules, LVS, routing; scan shift of the revision SCAN PASS (11,679 registers on 9 chains)"
ci_cda53db,cda53db,CI trial,not read,not read,not read,not read,not read,not read,"clean clone of cda53db, empty HOME, .ci/run with the default counts at nice 5 beside the revisions' ECO runs, the rounding's sign-off and the rebuild: exit 0 in 1,700 s"
views_p18_rounding,cda53db,hand-off views (rounding on p18),0.014,not read,0.264,not read,not read,not read,"make views-rounding BUILD=build/p18 SIGNOFF_JOBS=2: VIEWS PASS 11 files 264 ports 345 arcs, LEF PASS (266 pins, 272 obstructions), SDC of each mode read back on the written netlist: func +0.014 / 0.264 ns, shift +0.542 / 0.264 ns"
pec_clamp_p18_part,78f46fc,sign-off (partial: timing frozen goals equiv),0.016,0.000,0.075,0,not run,not read,"signoff run signoff/pec_clamp.toml -D build=build/p18 -D base=postroute -j 8 --only timing,frozen,goals,equiv, 996 s: PASS equiv 6/6, frozen 6/6, parasitics, electrical 19/19, slack 39/39 (setup +0.0157 ns product_digits[4] to handover_word[14], hold 0.0755 ns, shift +0.512 ns), corners, exceptions, constrained, clocks, sdc; goals ERROR on the figures that --only left unmeasured (eco_instances 184 of 300 passes); not a sign-off; scan shift SCAN PASS (11,683 registers)"
views_p18_clamp,78f46fc,hand-off views (clamp on p18),0.016,not read,0.263,not read,not read,not read,"make views-clamp BUILD=build/p18 SIGNOFF_JOBS=2 from 09:09: VIEWS PASS 11 files 264 ports 345 arcs, LEF PASS (266 pins, 272 obstructions), SDC of each mode read back on the written netlist: func +0.016 / 0.263 ns, shift +0.512 / 0.263 ns"
bench_mend,3144495,RTL bench,not run,not run,not run,not run,not run,not run,"signoff run --only bench on the RTL with the configuration reset fix, -j 11: 15 of 15 items pass in 84 s, bench_tile_cycles 4870, bench_build_cycles 1025"
config_old,035f601,configuration unit bench (RTL before the fix),not run,not run,not run,not run,not run,not run,"tb/unit/config_tb.sv with the skewed-reset test on the RTL before 3144495 (settling connection left out of a local copy of the bench): Verilator seeds 1 and 2 and Icarus fail, 6 torn sets each (tile start at E + 0, or E + 1 with the core's flag late, through pending and after a core reset); all four clears with a lost response took effect"
config_new,2929b08,configuration unit bench,not run,not run,not run,not run,not run,not run,"tb/unit/config_tb.sv on RTL 3144495, Verilator seeds 1 to 12 and Icarus seed 11: pass, 6,942 checks each; make config-unit: seeds 1 and 2 pass and the bad input config_no_settling.patch fails with torn sets"
ci_eb5fd95,eb5fd95,CI trial,not read,not read,not read,not read,not read,not read,"clean clone of eb5fd95, empty HOME, .ci/run with the default counts under nice 10 beside the rebuild's route stage (8 threads): exit 0 in 1,130 s; bench 15 of 15, mutants 2 of 2 (survivors 23, 94, 102, 103 as before), config-unit seeds 1 and 2 pass and its bad input fails, XCHECK, FLOORPLAN and SCAN PASS, schedule miss as listed"
pec_mend,1353ccd,post-route stage (three rounds),0.002,0.000,0.100,0,0,not read,"make postroute BUILD=build/pec from an empty build folder at 8 threads, RTL 3144495, from 17:37 to 22:19: route 0 violations, 0 antenna nets, 0 overflow; flow's final report +0.18 ns; round 1 on sign-off's SPEF -0.057 ns (TNS -0.276), round 2 -0.062 ns (TNS -0.573), round 3 -0.014 ns (TNS -0.038) -> +0.002 ns on estimates with 9 leaves later; figures of the last session (estimates), not signed off"
pec_r2,1353ccd,sign-off (full) of round 2's result,-0.014,-0.038,0.051,0,0,1963653,"signoff run signoff/pec.toml on a copy of round 2's postroute database (build/pec_r2), -j 6, 2,650 s, not the delivered database: SIGNOFF FAIL, 28 pass (DRC, LVS, routing, antenna, equiv, gatesim 22/22, electrical, clocks, IR 0.153% VDD / 0.135% VSS); slack fails on 4 endpoints, sb_select to window_tag[57], -0.0145 ns; record fails against RTL 0ac3bcd's figures (excepted_endpoints 9492 vs 9464)"
window_r2,1353ccd,clock window (round 2 result),not read,not read,0.104,not read,not read,not read,"scripts/clock_window.sh on build/pec_r2 with sign-off's SPEF of run pec_r2, 3 corners x 2 modes: window -0.104 to +0.264 ns of cfg_clk behind core_clk, WINDOW PASS against 0.05 ns either way; bound by hold at fast, committed_values[30] to k16[14] (cfg_clk to core_clk) and load_toggle to load_seen (core_clk to cfg_clk)"
eco_mend,c821977,ECO stages on the base (rounding in round 1; clamp failed),-0.002,-0.002,0.053,0,0,not read,"make eco-rounding and make eco-clamp BUILD=build/pec SIGNOFF_JOBS=4 on the base of RTL 3144495, 8 threads each, from 22:19 and 22:26; rounding: 218 instances added, 0 base cells moved, +0.035 ns through new cells on estimates, route 0 violations and 0 antenna nets, round 1 on sign-off's SPEF -0.002 ns, stopped at landing; clamp: 244 added, 0 moved, -0.075 ns through new cells, detailed route 0 violations, then OpenROAD signal 11 in repair_antennas (RepairAntennas::setDiodeLoc, dbInst::getBBox) on 6 antenna nets, stage failed"
ci_c821977,c821977,CI trial,not read,not read,not read,not read,not read,not read,"clean clone of c821977, empty HOME, .ci/run with the default counts under nice 10 beside both ECO stages: exit 0 in 1,123 s; bench 15 of 15, coverage, mutants 2 of 2, config-unit, XCHECK, FLOORPLAN and SCAN PASS, schedule miss as listed"
eco_names,e1d272d,"ECO route (clamp, on the rounds' base, diode names held)",not read,not read,not read,0,0,not read,"make eco-clamp BUILD=build/pec SIGNOFF_JOBS=4 with flow/antenna_names.tcl, 8 threads, from 23:37: 393 diodes up to ANTENNA_395, 2 gaps held; 6 antenna nets, 7 diodes inserted, 0 antenna nets after; detailed route 0 violations; stopped after the route session, since the base changed"
pec_rounds,d02dfad,sign-off (full) of the post-route stage's result,-0.002,-0.002,0.053,0,0,1963912,"signoff run signoff/pec.toml -D build=build/pec -D stage=postroute -j 6 --record, 23:29 to 00:16: SIGNOFF FAIL, 28 pass (DRC, LVS, routing, antenna, equiv, gatesim 22/22, electrical, clocks, IR 0.153%); slack fails on 1 endpoint, sb_select to window_tag[60], -0.0019 ns; hold 0.053 ns at fast, shift +0.383 ns"
pec_close,e1d272d,close stage (sizing on sign-off's extraction),0.014,0.000,0.053,0,0,not read,"make postroute BUILD=build/pec SIGNOFF_JOBS=4 from the post-route stamp, 8 threads, 00:07 to 00:45: extraction of rounds.odb; -0.0019 ns read as sign-off; 1 cell sized up (rebuffer51888, sg13g2_buf_4) -> +0.014 ns on estimates, hold 0.0534 ns at fast unchanged; 2 nets routed again, 0 violations, 0 antenna nets"
pec_base,e1d272d,sign-off (full) of the base,0.014,0.000,0.053,0,0,1963921,"signoff run signoff/pec.toml -D build=build/pec -D stage=postroute -j 4 --record, beside both ECO stages, 00:45 to 01:50: SIGNOFF PASS, 29 pass (slack: setup +0.0138 ns sb_select to window_tag[60], shift +0.383 ns, hold 0.0527 ns at fast; DRC, LVS, routing, antenna, equiv, gatesim 22/22, electrical, clocks, IR 0.15% VDD / 0.13% VSS); power 138.4 mW; utilization 49.6%"
views_base,e1d272d,hand-off views (base),0.014,not read,0.255,not read,not read,not read,"make views BUILD=build/pec SIGNOFF_JOBS=2 under nice 10, 00:47 to 01:06: VIEWS PASS 11 files 264 ports 345 arcs, LEF PASS (266 pins, 272 obstructions); readback func +0.014 / 0.255 ns, shift +0.383 / 0.255 ns at slow; make lef-check views-check pass (bad copies 106 and 103 findings)"
window_base,e1d272d,clock window and own checks (base),not read,not read,0.104,not read,not read,not read,"on the base with sign-off's SPEF of run pec_base: clock_window.sh -0.104 to +0.264 ns, WINDOW PASS (hold at fast bounds both sides: committed_values[30] to k16[14], load_toggle to load_seen); clock_check CLOCK PASS (core_clk mean 3.008 ns, spread 0.831 ns, cfg_clk 0.190 ns before); reserve 1.139 / 1.126 ns RESERVE PASS; scan shift SCAN PASS (11,683 registers); floorplan check PASS on postroute.odb and placed.odb"
ci_7d49dbe,7d49dbe,CI trial,not read,not read,not read,not read,not read,not read,"clean clone of 7d49dbe, empty HOME, .ci/run with the default counts under nice 10 beside the rounding's sign-off (-j 6) and the clamp's ECO rounds (8 threads): exit 0 in 1,473 s"
eco_s28,e1d272d,"ECO stages on the closed base (rounding, clamp)",0.014 / -0.097,not read,0.053,0,0,not read,"make eco-clamp (from 00:45) and make eco-rounding (from 00:47) BUILD=build/pec SIGNOFF_JOBS=4, 8 threads each, side by side: rounding 218 added, 0 moved in the patch, route 0 violations, rounds +0.014 ns with nothing to repair, 218 added / 17 removed / 0 moved, stamp 01:52; clamp 244 added, 0 moved in the patch, route 0 violations, 7 diodes (antenna names held), rounds -0.095 and -0.097 ns with 2 cells sized and no buffer (RSZ-0075, RSZ-0074), 245 added / 73 removed / 0 moved, stamp 02:34"
pec_rounding_s28,e1d272d,sign-off (full) of the rounding revision,0.014,0.000,0.053,0,0,1966287,"signoff run signoff/pec_rounding.toml -D build=build/pec -D base=postroute -j 6 --record, 01:53 to 02:54: SIGNOFF PASS, 30 pass (equiv, frozen with 17 removed cells excepted, slack +0.0141 ns on the base's sb_select path, shift +0.383 ns, hold 0.0532 ns, DRC, LVS, routing, gatesim 24/24, IR 0.15% / 0.13%, goals with eco_instances 218); scan shift, floorplan and clock checks pass"
window_rounding,e1d272d,clock window (rounding),not read,not read,0.104,not read,not read,not read,"scripts/clock_window.sh on build/pec/pec_rounding.odb with sign-off's SPEF of run pec_rounding_s28: -0.104 to +0.264 ns, WINDOW PASS, the same paths as the base"
pec_clamp_s28,e1d272d,sign-off (full) of the clamp revision,-0.097,-0.279,0.053,0,0,1966828,"signoff run signoff/pec_clamp.toml -D build=build/pec -D base=postroute -j 6 --record, 02:34 to 03:40: SIGNOFF FAIL, 26 pass (DRC, LVS, routing, antenna, frozen, electrical, clocks, IR 0.15%); gatesim 16/24 (8 routed-netlist runs: write 1 to clear leaves CLAMP set), equiv (regfile.clear_request[2]), rtl (195 registers), slack -0.097 ns on 4 endpoints product_digits[6] to handover_word[6]; eco_instances 245; its record rows taken out of runs/signoff.csv; scan shift, floorplan and clock checks pass"
window_clamp,e1d272d,clock window (clamp),not read,not read,0.108,not read,not read,not read,"scripts/clock_window.sh on build/pec/pec_clamp.odb with sign-off's SPEF of run pec_clamp_s28: -0.108 to +0.271 ns, WINDOW PASS, the base's paths"
clamp_try,e1d272d,"trial repair session (clamp, no incremental global route)",-0.097,-0.279,not read,not read,not read,not read,"flow/postroute_repair.tcl's parasitics and bounds on build/pec/pec_clamp.odb with round 2's SPEF, repair_timing -setup without global_route -start_incremental: crashed (signal 11) in grt::GlobalRouter::getPinGridPositions from rsz::Resizer::makeBufferedNetGroute; nothing written"
ci_ac7060d,ac7060d,CI trial,not read,not read,not read,not read,not read,not read,"clean clone of ac7060d, empty HOME, .ci/run with the default counts under nice 10 beside both ECO stages (8 threads each): exit 0 in 1,683 s; eco-cones passes its new toggle-request case"
eco_rule,ac7060d,ECO route stages with the cone rule (in progress at landing),not read,not read,not read,0,not read,not read,"make eco-clamp (from 03:57) and make eco-rounding (from 03:59) BUILD=build/pec SIGNOFF_JOBS=4, 8 threads each: the rounding's route stage wrote eco_routed.odb byte for byte equal to the database signed off in run pec_rounding_s28 (its GDS differs only in the header's date); both were still running at landing"
clamp_rule_equiv,ac7060d,equivalence of the clamp's routed database with the cone rule,not read,not read,not read,0,not read,not read,"signoff run signoff/pec_clamp.toml -D build=build/clamp_rule -D base=postroute -j 2 --only equiv on a copy of the clamp's eco_routed.odb from make eco-clamp at ac7060d (246 added, 120 patch gates): 6 of 6 equivalence items pass; the one failure is the pending row pec_clamp:equiv under which nothing fails, so the row was removed"
ci_d88b7de,d88b7de,CI trial,not read,not read,not read,not read,not read,not read,"clean clone of d88b7de, empty HOME, .ci/run with the default counts under nice 10 beside both ECO stages' rounds: exit 0 in 1,371 s"
bench_reload,e62aa5d,bench reload sweep,not read,not read,not read,not read,not read,not read,"eco/bench.sh +test=reset_both +seed=5 with the reload sweep: pass on RTL b75f571 (16 points, 1.9 s CPU); fail on RTL 3144495 at H and H+1 after core_rst_n alone (first tile with the defaults) and after cfg_rst_n alone (with the set from before the reset), COMMIT still 1; patched copies pass reset_both and their own runs; the whole bench with the sweep as a run of its own passed 16 of 16 items on b75f571 and 15 of 16 on 3144495"
headbench_b75f571,b75f571,bench coverage and mutants,not read,not read,not read,not read,not read,not read,"clean clone of b75f571, make bench SIGNOFF_JOBS=4 (without the reload sweep): bench 15 of 15 items, coverage 3 of 3, mutants 2 of 2 with survivors 23, 94, 102 and 103 as before"
clamp_study,ac7060d,clamp ECO repair trials on RTL 3144495,-0.020,-0.031,0.053,not run,not run,not run,"round 1 functional session on the clamp's eco_routed.odb with sign-off's extraction: -0.061 -> -0.063 ns as built, -0.020 ns with wire buffers on long one-load nets (T1), next session -0.031 ns; patch session with a second clone step and the wire buffers (P2) +0.016 ns through the new cells on estimates, not routed (runs/clamp_study.rst)"
