Shot buffer read clocks and useful skew after routing (runs p13r1, p14)
======================================================================

After round 2 of the post-route stage on route_8 (run p12_round2), every
one of the 242 endpoints that missed setup started at a read register of
SB0. Sign-off's worst path shows why (slow corner, functional mode)::

   Startpoint: sb0.rdata[48]$_DFF_P_
     1.0948 ^ clkbuf_1_0_4_core_clk/X
     1.2235 ^ delaybuf_26_core_clk/X   ... ten delay buffers ...
     2.3405 ^ delaybuf_25_core_clk/X
     2.4985 ^ clkbuf_leaf_4_core_clk/X
     2.7168 ^ sb0.read_gate.gate/GCLK
     3.3594 ^ sb0.rdata[48]$_DFF_P_/CLK
   Endpoint: update_path.interpolator.window_tag[25]$_DFFE_PN0P_
     8.5171 ^ core_clk (in)
     8.7175 ^ delaybuf_35_core_clk/X   ... register tree ...
    11.2796 ^ update_path.interpolator.window_tag[25]$_DFFE_PN0P_/CLK
     0.0000   clock reconvergence pessimism
    -0.4353   slack (VIOLATED)

The gated tree (through ``clkbuf_0_core_clk``) and the register tree
(through ``clkbuf_regs_0_core_clk``) part at the port, so no clock path is
shared and sign-off's 5% variation counts on both whole branches. The
launch reached 3.359 ns and the capture 2.947 ns. The read branch of SB0
and SB1 is held back by the ten delay buffers that the tree builder put in
to balance the two trees, and the SRAMs themselves are clocked at about the
same time as their read registers (SB0 0.019 ns before them), so the read
registers can come earlier without costing the SRAM-to-register paths
(0.667 ns of setup slack into SB0's read registers).

Fix 1: read clock gates up their branch
---------------------------------------

``advance_read_clocks`` in ``flow/postroute_clock.tcl`` moves the clock
pin of a read clock gate whose registers launch a miss to the net above
its driver, one buffer at a time. A move stays while the registers' setup
improves, the SRAM stays within 0.4 ns of them and the SRAM-to-register
paths keep 0.2 ns. The same 0.4 ns now starts the opposite step, which
delays the read branches of CB1, FB10 and FB11 (0.3 ns before). It was
tried on round 2's database with its sign-off SPEF, slow corner only, 4
threads::

   [INFO FLW-9166] sb0.macro: sb0.read_gate.gate moved up 4 clock buffers, registers' setup -0.435 -> -0.009 ns, SRAM clocked -0.019 -> 0.331 ns after them
   [INFO FLW-9166] sb1.macro: sb1.read_gate.gate moved up 3 clock buffers, registers' setup -0.490 -> -0.196 ns, SRAM clocked -0.012 -> 0.282 ns after them

The block went from -0.435 ns (TNS -70.4 ns) to -0.279 ns (TNS -30.5 ns)
before any repair. The misses left start at ``sb_select`` and at the
interpolator's ``queue_count``.

Build p13 ran the stage with this step (commit 24b6fdc, 8 threads, from
route_8's final database, the first extraction kept). The second
functional session of round 1 stopped with ``EST-0104``: no gate moved
there, but the step had moved and taken back the pins, so the resizer found
nets waiting for parasitics. The session now reads the parasitics again
whenever the step touched a net (commit 94a4f90). Round 1 was finished by
hand from ``round1_shift.odb`` with the commands of ``make -n postroute``
(the second functional session and the route session). The fix changes
nothing in the two sessions before it, which both moved gates and took
the reading path. Round 2 was not run, so build p13 has no stage stamp::

   [INFO FLW-9141] func before slow: setup -0.458 ns, hold 0.128 ns
   [INFO FLW-9166] sb0.macro: sb0.read_gate.gate moved up 4 clock buffers, registers' setup -0.424 -> -0.008 ns, SRAM clocked -0.008 -> 0.328 ns after them
   [INFO FLW-9166] sb1.macro: sb1.read_gate.gate moved up 3 clock buffers, registers' setup -0.560 -> -0.265 ns, SRAM clocked -0.012 -> 0.282 ns after them
   [INFO FLW-9141] func after slow: setup -0.248 ns, hold 0.199 ns
   [INFO FLW-9143] func: 674 instances added or changed
   [INFO FLW-9141] shift after fast: setup 4.839 ns, hold 0.046 ns
   [INFO FLW-9141] func before slow: setup -0.183 ns, hold 0.196 ns
   [INFO FLW-9141] func after slow: setup -0.229 ns, hold 0.196 ns
   [INFO FLW-9143] func: 131 instances added or changed
   [INFO FLW-9163] 1690 nets changed

The route session reached 0 violations and left one antenna net after its
three rounds, which sign-off's antenna check passes. Sign-off judged the
result in full (run p13r1, ``-j 4``, with ``--record``)::

   setup func slow_1p08V_125C: -0.199 ns, 158 endpoints, TNS -9.38 ns
     all from sb_select$_DFF_PN0_/Q, 75 of them into update_path.interpolator.window_tag
   hold func and shift fast_1p32V_m40C: -0.028 ns on 1,
     sb0.rdata[2]$_DFF_P_/Q to update_path.updater.exp_shot[4]$_DFF_P_/SCD
   max capacitance: sb1.rdata[30]$_DFF_P_/Q 307.505859 (at most 300)

.. list-table::
   :header-rows: 1

   * - route_8, sign-off
     - after round 2 of build p12 (p12_round2)
     - after round 1 of build p13 (p13r1)
   * - setup, func, slow
     - -0.435 ns on 242 endpoints, TNS -70.37 ns
     - -0.199 ns on 158 endpoints, TNS -9.38 ns
   * - worst start
     - ``sb0.rdata[48]``
     - ``sb_select``
   * - hold, fast, both modes
     - met (0.048 ns)
     - -0.028 ns on 1 scan pin
   * - capacitance pins
     - 1 (``sb1.rdata[30]``)
     - 1 (``sb1.rdata[30]``)
   * - reserve, interpolator / updater
     - 1.188 / 1.116 ns (p12r1)
     - 1.083 / 1.116 ns
   * - clock check, SB0 gap / clocks' means
     - 0.27 ns or less / 0.253 ns (p12r1)
     - 0.530 ns (fail) / 0.252 ns (fail)

The gain is the read clock step's: 0.24 ns on the worst endpoint and
62 ns of TNS, in one round. It costs the clock check. After routing, the
moved net of SB0's gate is faster than its estimate, so SB0's read
registers came 0.530 ns before their SRAM (0.328 ns in the session), and
the one hold miss is the scan link from one of them. The moves up the
branch now stop at an estimated 0.3 ns (commit 92886cc), which the next
build of the stage will carry. The scan shift, the floorplan check and
the reserve check pass on this database.

Fix 2: useful skew and long routes
----------------------------------

The earlier useful-skew trial (run skew_trial_p11) never took the leaves
of the worst endpoints. The reason is a bug: ``skew_leaves`` handed the
timer a list of register names from the database, whose bus brackets are
escaped, and the timer found none of those pins, so every register of a
bus was left out. It now asks for each pin on its own. Two moves now
follow the read clock step (``flow/postroute_skew.tcl``): registers that
launch one of the 200 worst misses are clocked up to two levels earlier
while their other inputs keep 0.3 ns, and leaves of registers that miss
are clocked later as before. ``flow/postroute_split.tcl`` puts a buffer
halfway along a routed net that still misses capacitance or slew on the
SPEF, for ``sb1.rdata[30]``, which the router took round SB1's south end
(1,056 um to its farthest load) while the resizer's Steiner estimate runs
across the macro. Tried after fix 1 on round 2's database (same session)::

   [INFO FLW-9168] sb_select$_DFF_PN0_ clocked 2 levels earlier, setup from it -0.279 -> -0.015 ns
   [INFO FLW-9165] 48 register leaves clocked later
   [INFO FLW-9167] sb1.rdata\[30\]: 1056 um routed to its farthest load, split_sb1_rdata__30__ at (503.5, 254.2) drives 2 of its loads
   STEP3 -0.19891910903711577 -3.348822647306893

So before any repair the block read -0.199 ns (TNS -3.35 ns), from
-0.279 ns after fix 1. Build p14 runs the whole stage with both fixes
(commit da6b3b7, 8 threads). Its first functional session::

   [INFO FLW-9141] func before slow: setup -0.458 ns, hold 0.128 ns
   [INFO FLW-9168] sb_select$_DFF_PN0_ clocked 2 levels earlier, setup from it -0.258 -> 0.005 ns
   [INFO FLW-9168] update_path.interpolator.column_fy[14]$_DFF_P_ clocked 2 levels earlier, setup from it -0.367 -> 0.038 ns
   [INFO FLW-9165] 96 register leaves clocked later
   [INFO FLW-9167] sb0.rdata\[35\]: 1254 um routed to its farthest load, split_sb0_rdata__35__ at (366.9, 255.8) drives 1 of its loads
   [INFO FLW-9141] func after slow: setup -0.065 ns, hold 0.199 ns
   [INFO FLW-9142] func after: setup TNS -0.224 ns, slew 0, capacitance 0, fanout 0
   [INFO FLW-9143] func: 817 instances added or changed
   [INFO FLW-9141] shift after fast: setup 4.834 ns, hold 0.004 ns

These are the session's own figures, on estimates for the changed nets.
The shift session leaves hold at 0.004 ns because it repairs only a
negative slack, which is less margin than the 0.05 ns the functional
session keeps.

The second functional session of build p14 then read the block at
+0.003 ns before repairing (hold 0.004 ns at the fast corner) and changed
nothing. Its route session was still running when this session ended, so
build p14 has no extraction, no sign-off and no stage stamp, and it used
the 0.4 ns bound of the moves up the branch, which is now 0.3 ns.

Not run or not read: round 2 of build p13, the routed result of build
p14, the clock check on build p14, and the hold margin of the shift
session, which repairs only a negative slack and left 0.004 ns.

Round 1 with the 0.3 ns bound, skew and split (build p15, run p15r1)
--------------------------------------------------------------------

Build p15 runs the stage at commit 80dc590 from route_8's final database
(8 threads): moves up the branch stop at an estimated 0.3 ns gap, launch
registers and leaves are skewed, long routed nets are split, and hold is
repaired to 0.1 ns wherever it reads under that (commit 3d84d9f, from
p13r1's hold miss). Round 1's sessions::

   [INFO FLW-9166] sb0.macro: sb0.read_gate.gate moved up 3 clock buffers, registers' setup -0.424 -> -0.190 ns, SRAM clocked -0.008 -> 0.146 ns after them
   [INFO FLW-9166] sb1.macro: sb1.read_gate.gate moved up 3 clock buffers, registers' setup -0.647 -> -0.300 ns, SRAM clocked -0.100 -> 0.247 ns after them
   [INFO FLW-9168] update_path.interpolator.column_fy[13]$_DFF_P_ clocked 2 levels earlier, setup from it -0.104 -> 0.291 ns
   [INFO FLW-9165] 98 register leaves clocked later
   [INFO FLW-9141] func after slow: setup -0.224 ns, hold 0.261 ns
   [INFO FLW-9143] func: 1661 instances added or changed
   [INFO FLW-9141] shift after fast: setup 4.805 ns, hold 0.100 ns
   [INFO FLW-9141] func after slow: setup -0.086 ns, hold 0.261 ns
   [INFO FLW-9142] func after: setup TNS -0.306 ns, slew 0, capacitance 0, fanout 0

The first session's setup repair ended at -0.231 ns where build p14's had
ended at -0.065 ns. The smaller gap bound moves SB0's gate three buffers
instead of four, so its read registers start the sb_select paths later.
The route left no violation and no antenna. Sign-off of round 1's result
(``--only parasitics,slack,clocks,electrical``, -j 3, 1,685 s)::

   OPEN  slack        36 of 39 items passed, 1044 s
         fail setup/func/slow_1p08V_125C: -0.13022 ns (at least 0), sb_select$_DFF_PN0_/Q to update_path.interpolator.window_tag[25]$_DFFE_PN0P_/D; 20 of 24033 endpoints miss, by 0.7288 ns in all
         fail hold/func/fast_1p32V_m40C: -0.014256 ns (at least 0), sb1.rdata[41]$_DFF_P_/Q to update_path.interpolator.queue_word[2][41]$_DFFE_PP_/D; 1 of 24027 endpoints miss
   FAIL  clocks       14 of 16 items passed, 1682 s
         fail slew/func/typ_1p20V_25C: 166.1 ps (at most 150), update_path.interpolator.column_fy[13]$_DFF_P_/CLK; 1 of 11679 pins over
   FAIL  electrical   19 of 20 items passed, 1037 s
         fail pending/*: nothing fails under the pending row pec:electrical: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - p13r1 (round 1, 0.4 ns bound)
     - p15r1 (round 1, 0.3 ns bound, skew, split)
   * - setup, func slow
     - -0.199 ns, 158 endpoints, TNS -9.38 ns
     - -0.130 ns, 20 endpoints, TNS -0.729 ns
   * - hold, fast, both modes
     - -0.028 ns on 1 (scan pin)
     - -0.014 ns on 1 (data pin)
   * - capacitance and slew pins
     - 1 (sb1.rdata[30])
     - 0
   * - clock slew at typical
     - pass
     - 166.1 ps on 1 pin
   * - SRAM gap SB0 / SB1 (own check)
     - 0.530 / 0.40 ns and below
     - 0.329 / 0.467 ns
   * - mean arrivals apart (own check)
     - 0.252 ns
     - 0.269 ns
   * - reserve, interpolator / updater
     - 1.083 / 1.116 ns
     - 1.055 / 1.119 ns

So the split cleared the capacitance pin, the smaller bound cleared SB0's
gap, and setup fell to 20 endpoints. Three things got worse. The launch
register ``column_fy[13]`` sits two levels up the tree after its move, on
a net whose routed wire gives its clock pin 166.1 ps of slew. The hold
miss is on a read register of SB1, whose gate moved, where the session
had read 0.100 ns. Round 1's last session read setup 0.044 ns and hold
0.114 ns better than sign-off after the route. The later leaves raise
core_clk's mean arrival, so the two clocks' means are 0.269 ns apart.

Fixes for the next build (commit 06d66e6): a launch register moves only
while its estimated slow slew stays within 100 ps (leaf pins read about
40 ps there), and only the first round moves clocks, so that the second
round repairs against extracted clocks. Round 2 of build p15 still moved
SB1's gate one buffer further, three launch registers and three leaves,
and its first session read -0.130 -> -0.157 ns after repair. It was
running when this session landed. The means of the two clocks are not yet
addressed. Not run on p15r1: DRC, LVS, antenna, IR drop, equivalence and
the scan shift; the whole sign-off waits for a build with these fixes.

Both rounds of build p15 (run p15)
----------------------------------

Round 2 ended at 13:32 with the stage's stamp. Its sessions, on round 1's
SPEF and estimates, read -0.130 -> -0.157 -> -0.134 ns (TNS -0.752 ns)
after moving SB1's gate one more buffer, five launch registers and three
leaves, and its route left no violation. The full sign-off of the result
(``--record``, -j 12, started 13:32)::

   OPEN  slack        36 of 39 items passed, 1225 s
         fail setup/func/slow_1p08V_125C: -0.10502 ns (at least 0), sb_select$_DFF_PN0_/Q to update_path.interpolator.window_tag[25]$_DFFE_PN0P_/D; 7 of 24033 endpoints miss, by 0.3526 ns in all
         fail hold/func/fast_1p32V_m40C: -0.00084 ns (at least 0), sb1.rdata[41]$_DFF_P_/Q to update_path.interpolator.queue_word[2][41]$_DFFE_PP_/D; 1 of 24027 endpoints miss
   OPEN  clocks       14 of 16 items passed, 1637 s
         fail slew/func/typ_1p20V_25C: 165.77 ps (at most 150), update_path.interpolator.column_fy[13]$_DFF_P_/CLK; 1 of 11679 pins over
   PASS  electrical   19 of 19 items passed, 1211 s
   PASS  ir           2 of 2 items passed, 1882 s

.. list-table::
   :header-rows: 1

   * - Figure
     - p15r1 (round 1)
     - p15 (rounds 1 and 2)
   * - setup, func slow
     - -0.130 ns, 20 endpoints, TNS -0.729 ns
     - -0.105 ns, 7 endpoints, TNS -0.353 ns
   * - hold, fast, both modes
     - -0.014 ns on 1
     - -0.0008 ns on 1
   * - clock slew at typical
     - 166.1 ps on 1 pin
     - 165.8 ps on 1 pin
   * - mean arrivals apart (own check)
     - 0.269 ns
     - 0.272 ns
   * - SRAM gap SB0 / SB1 (own check)
     - 0.329 / 0.467 ns
     - 0.318 / 0.448 ns
   * - reserve, interpolator / updater
     - 1.055 / 1.119 ns
     - 1.106 / 1.121 ns

IR drop is 0.16% on VDD (1.88 mV) and 0.11% on VSS. The scan shift passes
through all nine chains and the floorplan check passes. The run ended in
2,821 s with ``SIGNOFF OPEN pec (not signed off): 27 passed; open: slack,
clocks``. Routing (6 of 6), LVS (12 of 12) and DRC of the kit's main rules
(3 of 3) pass, as does every other class.
Round 2 closed 13 of the 20 endpoints and nearly all of the hold miss,
though its own clock moves were again timed on estimates. The next build
keeps clock moves to round 1 and bounds the clock slew of a moved launch
register (commit 06d66e6).
