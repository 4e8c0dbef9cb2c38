Frozen RTL routed (run route_8)
===============================

Build p11 took the frozen RTL (commit 0ac3bcd) through the flow of the
closure with the tie cells of the SRAM inputs beside their pins (a690d05),
8 threads. Synthesis, floorplan and placement had run in the previous
session. This session ran the clock tree, routing and finishing with
``make finish BUILD=build/p11``, and the flow changes of commit 9fe750c.
It is the first routed block of the frozen RTL, and the first with the
Metal5 stripes in the core grid.

Clock tree
----------

The first attempt stopped in ``flow/clock.tcl``, in the step that gives
port registers far from their clock's mean a leaf of their own::

   Error: cts.tcl, 90 key "slow" not known in dictionary

Run route_7 never reached that step's inner loop, since no port register
was off by more than 0.2 ns there. The loop read clock arrivals right after
reconnecting a trial buffer, and the arrivals exist only after a timing
update, so the lookup found an empty dictionary. The step now updates
timing first, names the clock it reads, and stops with FLW-9128 if an
arrival is still missing. On the second attempt it moved two ``cfg_clk``
port registers onto a leaf of their own::

   [INFO FLW-9123] mean clock arrival core_clk 3.386 ns, cfg_clk 3.399 ns
   [INFO FLW-9126] 2 port registers of cfg_clk on clknet_1_1_2_cfg_clk_regs, 0.209 ns from the mean

The repair after the tree ended at -0.430 ns on 284 endpoints in the flow's
view and added 1,248 hold buffers. The worst paths start at the SB0 read
registers and end at the interpolator's window tags, about 45 cells deep,
and 0.456 ns of each is clock skew (launch 3.660 ns, capture 3.204 ns),
since the read registers hang behind the read clock gate beside SB0.

Global route and its repair
---------------------------

The repair after global routing is now ``flow/grt_repair.tcl``. A congested
incremental route is followed by a full route instead of stopping the run,
and the output stages' 1.0 ns reserve is left to the post-route stage. In
this run neither fallback was needed::

   Total          4007950        962874           24.02%             0 /  0 /  0
   [INFO FLW-9150] repair_design: incremental route without overflow
   [INFO FLW-9150] repair_timing: incremental route without overflow

The repair started at -1.864 ns on 1,438 endpoints in the global-route
estimate, against -0.430 ns after the tree, and ended at -0.671 ns with
107 buffers, 146 cells sized up and 192 hold buffers (27 minutes). Detailed
routing finished with 0 violations in 42 minutes. Two antenna rounds left
0 pin and 0 net violations.

Finishing
---------

The flow's final report, with its own extraction, reads setup -0.179 ns on
104 endpoints (TNS -5.84 ns), hold -0.001 ns on one endpoint, no slew or
capacitance miss and 17 fanout misses (limit 8, worst ``fb01.rdata[38]``
with 16 loads). The flow's static IR drop on the new grid is 49.8 mV (4.15%)
on VDD and 54.9 mV (4.58%) on VSS, with its own default sources. Instance
area is 2.90 mm2 with the macros, 49.4% of the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_7 (RTL f55524e)
     - route_8 (RTL 0ac3bcd, this run)
   * - after the tree, flow's view
     - -0.229 ns, 135 endpoints
     - -0.430 ns, 284 endpoints
   * - hold buffers after the tree
     - 1,226
     - 1,248
   * - first global route overflow
     - 0 (Metal5 11.8%)
     - 0 (Metal5 10.9%)
   * - repair after global routing
     - 305 buffers, 844 sized, 370 hold buffers, -0.742 ns (reserve held)
     - 107 buffers, 146 sized, 192 hold buffers, -0.671 ns (reserve left out)
   * - incremental route
     - GRT-0116
     - 0 overflow
   * - detailed route
     - not run
     - 0 violations, 42 min
   * - final, flow's view
     - not run
     - -0.179 ns, TNS -5.84 ns, hold -0.001 ns

Sign-off of the final database
------------------------------

Sign-off judged the final database before the post-route stage, with
``signoff run signoff/pec.toml -D build=build/p11 -D stage=final -j 7
--only parasitics,slack,electrical,clocks,routing`` (run p11_final)::

   PASS  parasitics   3 of 3 items passed, 979 s
   OPEN  electrical   15 of 19 items passed, 977 s
   OPEN  slack        36 of 39 items passed, 980 s
   fail setup/func/slow_1p08V_125C: -0.45788 ns (at least 0), sb1.rdata[60]$_DFF_P_/Q to
     update_path.interpolator.issue_index[4]$_DFF_PN0_/D; 420 of 24033 endpoints miss, by 73.83 ns in all
   OPEN  clocks       15 of 16 items passed, 1592 s
   fail port_skew/func/slow_1p08V_125C/core_clk: 0.58758 ns (at most 0.5), fb11.rdata[63]$_DFF_P_/CLK at 2.516, mean 3.104
   PASS  routing      6 of 6 items passed, 2273 s

The SRAM drivers and ties beside their pins took the slew and capacitance
misses from 60 and 16 pins to 3 and 2. Setup is still 0.28 ns worse than
the flow's own final report, on more endpoints. The cfg_clk port skew now
passes, but the core_clk one fails on the read registers of the south
SRAMs. The own clock check finds the same branches early against their
macros::

   FAIL cb1.macro/A_CLK clocked 0.621 ns from its read registers, at most 0.5
   FAIL fb10.macro/A_CLK clocked 0.552 ns from its read registers, at most 0.5
   FAIL fb11.macro/A_CLK clocked 0.634 ns from its read registers, at most 0.5

Splitting the far clock pins by place gave each read clock gate a buffer
of its own, but the gates of the three south macros still sit on branches
about 0.6 ns shorter than the rest of the tree. The tree report has not
been read further. The reserve check on sign-off's SPEF gives 0.633 ns on
the interpolator's output stage (FAIL against 1.0) and 1.053 ns on the
updater's.

.. list-table::
   :header-rows: 1

   * - Sign-off class
     - route_6 (signoff_4)
     - route_8 final (p11_final)
   * - setup, slow, func
     - -0.676 ns, 158 endpoints, TNS -11.05 ns
     - -0.458 ns, 420 endpoints, TNS -73.83 ns
   * - hold, fast, both modes
     - -0.055 ns, 42 endpoints
     - -0.032 ns, 4 endpoints
   * - slew and capacitance pins, slow
     - 60 and 16
     - 3 and 2
   * - port skew
     - cfg_clk 0.502 ns
     - core_clk 0.588 ns (cfg_clk passes)
   * - own clock check
     - CB1 0.572, FB10 0.571 ns
     - CB1 0.621, FB10 0.552, FB11 0.634 ns
   * - routing
     - pass
     - pass (6 of 6)
   * - reserve (interpolator, updater)
     - 1.118 and 1.354 ns
     - 0.633 and 1.053 ns

Post-route stage
----------------

``make postroute`` started on this database. Its functional session read
sign-off's SPEF with the reserve put back, and found setup -0.458 ns
(TNS -74.44 ns) and hold -0.032 ns at the fast corner. The setup repair
then stopped at its 108th iteration::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The global router raises this when it merges the routes of two nets and
finds no segment at a pin, which is what a buffer removal asks of it. The
buffer-removal column of the repair was still 0 at the last line printed,
so we suspect the first removal. The same script ran on route_6 without
it. The setup repair now runs with ``-skip_buffer_removal``, and a second
attempt of the first round was started by hand from the same extraction
(the commands of ``make -n postroute`` for round 1). Its three sessions
ran through. Their own figures, on sign-off's SPEF with changed nets
estimated, and with the reserve held in the functional sessions::

   [INFO FLW-9141] func before slow: setup -0.458 ns, hold 0.128 ns
   [INFO FLW-9141] func after slow: setup -0.414 ns, hold 0.199 ns
   [INFO FLW-9142] func after: setup TNS -58.915 ns, slew 0, capacitance 1, fanout 0
   [INFO FLW-9143] func: 635 instances added or changed
   [INFO FLW-9141] shift after fast: setup 4.843 ns, hold 0.050 ns
   [INFO FLW-9143] shift: 5 instances added or changed
   [INFO FLW-9141] func before slow: setup -0.329 ns, hold 0.209 ns
   [INFO FLW-9141] func after slow: setup -0.406 ns, hold 0.209 ns
   [INFO FLW-9143] func: 46 instances added or changed

Hold, slew and fanout are repaired in this view, but setup is not: the
third session read -0.329 ns before its repair and -0.406 ns after it. A
repair that ends worse than it began points at the estimates of the nets
it changes, which replace the extracted values, and this has not been
looked into. The route session of the round was still running when this
record was written, and sign-off has not judged its result.

Sign-off's static IR drop on the final database (``--only ir``, run
p11_ir, 29 minutes) passes with the Metal5 stripes in the grid, fed over
the TopMetal2 pin shapes::

   PASS  ir           2 of 2 items passed, 1716 s
   drop/VDD: 0.15692 % (at most 3), 1.88 mV at clkload16 (725.52, 815.972)
   drop/VSS: 0.11283 % (at most 3), 1.35 mV at clkbuf_8_27_0_core_clk_regs (762.96, 517.47)

Scan shift passes on the final database (``scripts/scan_shift.sh``,
11,679 registers on 9 chains, 1,452 cycles at 40 ns).

Not run on this database: DRC, LVS, equivalence and the other sign-off
classes, and the extra DRC rules.
