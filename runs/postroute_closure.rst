Post-route stage on route_8 (runs postroute_p11_round1, postroute_p12)
=====================================================================

This record covers the post-route stage on the routed block of run route_8
(RTL 0ac3bcd, build p11): why its setup repair read worse than it began,
the estimate that the repair uses for the nets it changes, the read clock
branches of the south SRAMs, and the stage run again with both fixes in a
copy of the build folder (build p12, 8 threads). All sign-off figures are
from sign-off's own runs named below.

Round 1 as landed, routed and judged (postroute_p11_round1)
-----------------------------------------------------------

The previous session ran the three repair sessions of round 1 by hand
(commands from ``make -n postroute``) and stopped the route session before
its antenna rounds. This session ran that route session again from the
same ``round1_edit.odb`` (8 threads, 18:35 to 20:09, with the final report
and GDS), copied the result to ``build/p11/postroute.odb`` and had sign-off
judge it (``signoff run ... -D build=build/p11 -D stage=postroute --only
parasitics,slack,clocks,electrical -j 4``, run p11_round1)::

   OPEN  slack        36 of 39 items passed, 1002 s
         fail setup/func/slow_1p08V_125C: -0.42541 ns (at least 0), sb0.rdata[48]$_DFF_P_/Q to update_path.interpolator.window_tag[25]$_DFFE_PN0P_/D; 245 of 24033 endpoints miss, by 64.81 ns in all
         fail hold/func/fast_1p32V_m40C: -0.028295 ns (at least 0), cb1.rdata[28]$_DFF_P_/Q to coarse.u_conv_array.cb1_wdata[28]$_DFF_PN0_/SCD; 2 of 24027 endpoints miss
   OPEN  clocks       15 of 16 items passed, 1476 s
         fail port_skew/func/slow_1p08V_125C/core_clk: 0.58823 ns (at most 0.5), fb11.rdata[63]$_DFF_P_/CLK at 2.52, mean 3.108; 4 of 1233 port registers over
   OPEN  electrical   17 of 19 items passed, 993 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst sb1.rdata[30]$_DFF_P_/Q 307.5 fF (at most 300)

.. list-table::
   :header-rows: 1

   * - route_8, sign-off
     - final database (p11_final)
     - after round 1 (p11_round1)
   * - setup, func, slow
     - -0.458 ns on 420 endpoints, TNS -73.83 ns
     - -0.425 ns on 245 endpoints, TNS -64.81 ns
   * - hold, fast, both modes
     - -0.032 ns on 4
     - -0.028 ns on 2
   * - slew / capacitance pins
     - 3 / 2
     - 0 / 1
   * - core_clk port skew
     - 0.588 ns
     - 0.588 ns

So the round did repair, by less than its own sessions claimed in between:
the first functional session read -0.458 -> -0.414 ns, the functional
session after the shift session read the same database at -0.329 ns
before repairing and ended at -0.406 ns, and sign-off read -0.425 ns.

Why a session reads worse after its repair
------------------------------------------

The resizer times every net that it touches on the placement estimate,
and every other net on sign-off's SPEF. A net's parasitics are estimated
again whenever the resizer tries a move on a cell of that net, whether the
move is kept or not, so the repair's own view drifts from the SPEF in
either direction with the number of moves it tries. Two things were
measured.

The bias of the estimate itself, with ``scripts/rc_bias.tcl`` (new, 3
threads) on route_8's final database and its SPEF: the 1,213 endpoints
within 0.3 ns of failing, timed with the data nets estimated and the clock
nets on the SPEF, against the SPEF alone::

   BIAS spef: 1213 endpoints within 0.30 ns, worst -0.458 ns
   BIAS scale 1.00: estimate minus SPEF, quartiles 0.038 0.150 0.173 ns, worst slack -0.473 ns
   BIAS scale 1.03: estimate minus SPEF, quartiles -0.046 0.051 0.072 ns, worst slack -0.556 ns
   BIAS scale 1.05: estimate minus SPEF, quartiles -0.104 -0.017 0.003 ns, worst slack -0.611 ns
   BIAS scale 1.07: estimate minus SPEF, quartiles -0.158 -0.087 -0.065 ns, worst slack -0.666 ns
   BIAS scale 1.15: estimate minus SPEF, quartiles -0.403 -0.368 -0.336 ns, worst slack -0.903 ns

With the flow's fitted wire RC the estimate reads these endpoints 0.150 ns
better in the median, so moves on estimated nets looked better than they
were. The post-route sessions now scale the signal wire RC by 1.05. The
first attempt of the script printed the SPEF's slack for every factor,
because a net's new parasitics do not clear delays already found; it now
calls ``sta::delays_invalid`` after estimating.

The state at the start of a session is the better measure: there the
changed nets of the earlier sessions are estimated once and the rest is
SPEF, without the trials of a repair in between. Run p12 below shows the
drift with the scaled estimate as well.

Read clock branches of FB10, FB11 and CB1
-----------------------------------------

The clock check and sign-off's port skew both point at the read registers
of the south SRAMs. Traced in the final database from a register's clock
pin back to the port (FB11; FB10 and CB1 share the leaf)::

   fb11.rdata[63]$_DFF_P_/CLK
     clkbuf_4_15__f_fb11.read_clk  ... clkbuf_0_fb11.read_clk   (5 levels below the gate)
     fb11.read_gate.gate           sg13g2_slgcp_1   (2623,155)
     delaybuf_19_core_clk          sg13g2_buf_16    (2701,163)
     clkbuf_leaf_3_core_clk        sg13g2_buf_16    (2763,163)  fanout 4
     max_length51159               sg13g2_buf_16    (1519,567)
     clkbuf_1_0_4_core_clk         sg13g2_buf_16    (1144,567)
     ... clkbuf_0_core_clk, core_clk

The gated tree's leaf for the read clock gates of FB10, FB11 and CB1 lies
at the south-east, about 2 mm of wire from its driver at x = 1144 um, and a
wire-length buffer (``max_length51159``) sits in that wire. The tree builder
balanced the branch with one delay buffer (``delaybuf_19``) against the
unbuffered wire, so the branch came out about 0.6 ns early once the buffer
was in. SB1's read branch, balanced the same way with ten delay buffers on
a wire without such a buffer, comes 0.27 ns late, which is the skew on the
worst setup paths (launch 3.373 ns, capture 2.952 ns). The fix at the cause
belongs in the tree step and needs the tree built again; the post-route
stage now adds delay in front of the gate instead (``flow/postroute_clock.tcl``).
Tried on the final database with its SPEF (2 threads)::

   [INFO FLW-9162] cb1.macro: 64 read registers behind cb1.read_gate.gate, 4 clock buffers before it, SRAM clocked 0.621 -> 0.168 ns after them
   [INFO FLW-9162] fb10.macro: 64 read registers behind fb10.read_gate.gate, 4 clock buffers before it, SRAM clocked 0.552 -> 0.135 ns after them
   [INFO FLW-9162] fb11.macro: 64 read registers behind fb11.read_gate.gate, 5 clock buffers before it, SRAM clocked 0.634 -> 0.143 ns after them

Setup stayed at -0.458 ns, and the worst paths launched from those read
registers kept 0.733, 0.659 and 0.536 ns (1.150, 1.151 and 0.989 ns before).
The first trial read the arrivals as seconds and put buffers in front of
every read gate; the script reads them in ns now.

In the stage, the first functional session stopped after this step with
``EST-0104 inconsistent parasitics state``: the resizer refuses to start
while nets edited outside it wait for new parasitics. The session now
estimates every net again, reads both SPEF files again and estimates the
changed nets on top before the repair.

Stage run p12
-------------

Build p12 is a copy of build p11 without its post-route folders (same
stamps up to finishing), so ``make postroute BUILD=build/p12`` ran the
stage alone, with commits c758fd9 and 1c8ef90. The first round's
extraction of the final database (935 s) is kept from here on by the
finishing stage's key.

Useful skew, tried and left out
-------------------------------

After round 1 the worst paths still run from the shot buffers' read
registers into the interpolator's window tags and issue index, about 45
cells and 7.7 ns of logic. ``flow/postroute_skew.tcl`` (not used by the
stage) clocks a register leaf later where its registers miss setup and
every path they launch keeps more room than the miss. It was tried on the
database of round 1 with p11_round1's slow SPEF and the scaled estimate (3
threads)::

   [INFO FLW-9164] clkbuf_leaf_223_core_clk_regs: 8 registers, 3 clock buffers before it, setup into them -0.229 -> 0.041 ns, from them 4.874470 -> 4.576221 ns
   [INFO FLW-9164] clkbuf_leaf_187_core_clk_regs: 8 registers, 4 clock buffers before it, setup into them -0.345 -> 0.016 ns, from them 4.705780 -> 4.307114 ns
   ...
   [INFO FLW-9165] 8 register leaves clocked later
   after skew: WNS -0.4254090533583193 TNS -59.708172540653315 viol 237

Eight leaves qualified. TNS went from -64.81 to -59.71 ns and the failing
endpoints from 245 to 237, but the worst slack stayed at -0.425 ns. The
leaves of the worst endpoints were not taken: the step skips a leaf that
drives anything but register clock pins, and one whose registers launch
paths with less room than their miss; which of the two held for them was
not read. The step is not in the stage.
Its first version timed the block again after every buffer and was stopped
after 17 minutes; it now sizes every chain from one timing state at 0.11 ns
a buffer and looks only at the leaves of failing endpoints.

Round 1 in p12
~~~~~~~~~~~~~~

The three sessions of round 1, as the stage printed them::

   [INFO FLW-9141] func before slow: setup -0.458 ns, hold 0.128 ns
   [INFO FLW-9162] cb1.macro: 64 read registers behind cb1.read_gate.gate, 4 clock buffers before it, SRAM clocked 0.621 -> 0.165 ns after them
   [INFO FLW-9162] fb10.macro: 64 read registers behind fb10.read_gate.gate, 4 clock buffers before it, SRAM clocked 0.552 -> 0.132 ns after them
   [INFO FLW-9162] fb11.macro: 64 read registers behind fb11.read_gate.gate, 5 clock buffers before it, SRAM clocked 0.634 -> 0.141 ns after them
   [INFO RSZ-0038] Inserted 29 buffers in 55 nets.
   [INFO RSZ-0040] Inserted 23 buffers.
   [INFO RSZ-0043] Swapped pins on 90 instances.
   [INFO RSZ-0032] Inserted 24 hold buffers.
   [INFO FLW-9141] func after slow: setup -0.467 ns, hold 0.199 ns
   [INFO FLW-9142] func after: setup TNS -70.735 ns, slew 0, capacitance 1, fanout 0
   [INFO FLW-9143] func: 662 instances added or changed
   [INFO FLW-9141] shift before fast: setup 4.839 ns, hold 0.046 ns
   [INFO FLW-9143] shift: 0 instances added or changed
   [INFO FLW-9141] func before slow: setup -0.376 ns, hold 0.196 ns
   [INFO FLW-9142] func before: setup TNS -56.736 ns, slew 0, capacitance 1, fanout 0
   [INFO FLW-9141] func after slow: setup -0.465 ns, hold 0.196 ns
   [INFO FLW-9143] func: 80 instances added or changed
   [INFO FLW-9163] 1521 nets changed

The route session's detailed route reached 0 violations (2,808 in the
first pass), one antenna round took 4 nets to 0, and fill, the flow's
final report and the GDS followed (20:22 to 21:39). The second round's
extraction of this result then read it at -0.439 ns (TNS -71.33 ns).

So the scaled estimate did not stop the drift inside a session: the first
session still ended at -0.467 ns in its own view, the next one read its
result at -0.376 ns, and sign-off's extraction at -0.439 ns. Round 1 gained
0.019 ns on the worst endpoint, against 0.033 ns for the unscaled round 1
of p11 (whose sign-off read -0.425 ns); the two rounds differ in the clock
step as well, so the two figures do not isolate the scale. What the
post-route repair can still win on these paths is small either way: they
hold about 45 cells and 7.7 ns of logic between the shot buffers' read
registers and the interpolator's window and issue registers, and 0.3 to
0.4 ns of each is clock skew (SB0 and SB1's read registers at 3.37 and
3.39 ns against a core_clk mean of 3.27 ns, clock check on p12r1).

Round 2 in p12
~~~~~~~~~~~~~~

Round 2 extracted round 1's database (sign-off's parasitics, 8 jobs) and
repaired it once more::

   [INFO FLW-9141] func before slow: setup -0.439 ns, hold 0.188 ns
   [INFO FLW-9142] func before: setup TNS -71.333 ns, slew 0, capacitance 1, fanout 3
   [INFO FLW-9141] func after slow: setup -0.505 ns, hold 0.188 ns
   [INFO FLW-9143] func: 51 instances added or changed
   [INFO FLW-9143] shift: 0 instances added or changed
   [INFO FLW-9141] func before slow: setup -0.403 ns, hold 0.188 ns
   [INFO FLW-9141] func after slow: setup -0.523 ns, hold 0.188 ns
   [INFO FLW-9143] func: 6 instances added or changed
   [INFO FLW-9163] 125 nets changed

The read clock step found nothing more to do. The stage ended at 23:02
and wrote its stamp, so ``build/p12/postroute.odb`` is round 2's result.
Sign-off judged it in part (``--only parasitics,slack,clocks,electrical
-j 8``, run p12_round2)::

   OPEN  electrical   17 of 19 items passed, 1118 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst sb1.rdata[30]$_DFF_P_/Q 307.5 fF (at most 300)
   OPEN  slack        38 of 39 items passed, 1130 s
         fail setup/func/slow_1p08V_125C: -0.43533 ns (at least 0), sb0.rdata[48]$_DFF_P_/Q to update_path.interpolator.window_tag[25]$_DFFE_PN0P_/D; 242 of 24033 endpoints miss, by 70.37 ns in all

   PASS  clocks       16 of 16 items passed, 1597 s

Round 2 gained 0.004 ns on the worst endpoint and 0.96 ns of TNS; hold
stays met (0.048 ns), and the clocks group passes with the pec:clocks row
gone from the pending list.

Full sign-off of round 1 (run p12r1)
------------------------------------

Round 1's database (copied to build p12r1 with the synthesis netlist, so
that round 2 could go on) was judged in full with ``signoff run
signoff/pec.toml -D build=build/p12r1 -D stage=postroute -j 4 --record``,
5,907 s::

   PASS  lock, design, size, structure, equiv, placement, bench, crossings, coverage, antenna, grid
   PASS  drc          3 of 3 items passed, 3834 s
   OPEN  electrical   17 of 19 items passed, 4120 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst sb1.rdata[30]$_DFF_P_/Q 307.5 fF (at most 300)
   OPEN  slack        38 of 39 items passed, 4129 s
         fail setup/func/slow_1p08V_125C: -0.43928 ns (at least 0), sb0.rdata[48]$_DFF_P_/Q to update_path.interpolator.window_tag[25]$_DFFE_PN0P_/D; 242 of 24033 endpoints miss, by 71.33 ns in all
   FAIL  clocks       16 of 17 items passed, 4818 s
         fail pending/*: nothing fails under the pending row pec:clocks: remove the row
   PASS  corners, gatesim, power, rtl, exceptions, constrained, sdc, macros
   PASS  ir           2 of 2 items passed, 5041 s
   PASS  lvs          12 of 12 items passed, 5279 s
   PASS  routing      6 of 6 items passed, 5793 s
   PASS  mutants      2 of 2 items passed, 5907 s
   SIGNOFF FAIL pec (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The clocks check failed only because the pending list still held the port
skew, which now passes (0.335 ns, clock skew 0.516 ns); the row is
removed, and with it the verdict would have read SIGNOFF OPEN. Hold passes
in both modes at every corner (0.048 ns worst). ``runs/signoff.csv`` holds
this run's figures.

The own checks on the same database and SPEF::

   SCAN PASS (11679 scan registers on 9 chains, shift of 1452 cycles at 40 ns)
   FLOORPLAN PASS
   pass output stage interpolator: worst setup slack 1.188 ns, reserve 1.000 ns
   pass output stage updater: worst setup slack 1.116 ns, reserve 1.000 ns
   FAIL core_clk and cfg_clk mean arrivals 0.253 ns apart, at most 0.25

.. list-table:: route_8, sign-off by class
   :header-rows: 1

   * - class
     - final database (p11_final)
     - after round 1 (p12r1)
   * - setup, func, slow
     - -0.458 ns, 420 endpoints, TNS -73.83 ns
     - -0.439 ns, 242 endpoints, TNS -71.33 ns
   * - hold, fast, both modes
     - -0.032 ns on 4
     - met (0.048 ns)
   * - slew / capacitance pins
     - 3 / 2
     - 0 / 1
   * - port skew, core_clk
     - 0.588 ns
     - 0.335 ns (pass)
   * - reserve, interpolator / updater
     - 0.633 / 1.053 ns
     - 1.188 / 1.116 ns
   * - clock check, SRAMs to read registers
     - CB1, FB10, FB11 at 0.55 to 0.63 ns (fail)
     - at most 0.27 ns (pass); the clocks' means 0.253 ns apart (fail)
   * - IR drop, VDD
     - 0.157% (p11_ir)
     - 0.157%
   * - DRC (main rules), LVS, equiv, routing
     - routing pass, the rest not run
     - pass

Extra DRC rules on the final database (run p11_extra_drc)
---------------------------------------------------------

Started at 18:25 in the background with ``signoff run ... -D stage=final
-D decks=extra -j 3 --only drc`` on build p11's final database (the same
database that the stage starts from). Deck results as KLayout wrote them
by 23:45: ``extra1`` (LU.a) 0 errors in 3,338 s, ``extra2`` (LU.d) 0 errors
in 3,634 s, ``extra3`` (LU.d1) 0 errors in 3,375 s, ``extra5`` (88 rules)
0 errors in 1,790 s, and
the main decks of the same run (front, back, wells) finished as well.
``extra0`` (179 rules) and ``extra4`` (2 rules) had not finished after
5.0 hours, when the session landed; sign-off's own verdict for the run was
therefore not written.
