Clock means after routing (build p16, runs p16r1 and p16)
========================================================

On sign-off's SPEF of build p15 the clock check failed on one item::

   cfg_clk mean arrival -0.272 ns from core_clk's
   FAIL core_clk and cfg_clk mean arrivals 0.272 ns apart, at most 0.25

After the tree the two means had been within 0.1 ns in the flow's view
(3.265 and 3.297 ns, run closure_rebuild). cfg_clk is a small tree of 326
registers behind ten ``sg13g2_buf_2`` at its root, and on the routed SPEF
its mean came out about 0.25 ns earlier than the tree step had estimated,
while core_clk's stayed. The post-route stage's clock moves only add to
core_clk's side (later leaves, delayed read gates of CB1, FB10 and FB11).

Fix
---

``balance_clock_means`` in ``flow/postroute_clock.tcl`` runs in each
functional session of the first round, before the read clock and skew
moves. It measures both means at the slow corner with sign-off's own
helper (``mean_clock_arrival``, midway between early and late) and, while
they are more than half a buffer step (0.085 ns) apart, puts an
``sg13g2_buf_2`` at the root of the earlier clock. On route_8's final
database the first session read::

   [INFO FLW-9169] mean clock arrival at slow, core_clk 3.104 ns, cfg_clk 2.873 ns, 0 root buffers added
   [INFO FLW-9169] mean clock arrival at slow, core_clk 3.104 ns, cfg_clk 3.048 ns, 1 root buffers added

The first version (commit e80eabf) stopped within 0.05 ns or half of the
step it had just measured. In the third session of round 1 it found the
means 0.073 ns apart, tried to add a second buffer under the name of the
first, and stopped the build::

   Error: postroute_repair.tcl, 167 invalid command name "NULL"

Commit 0e2c93d gives every root buffer a free name and takes the step as
0.17 ns from the start, so that a later session leaves a gap under half a
step alone. For the first session the rule gives the same buffer as
before (0.231 ns to one buffer, then 0.056 ns and stop), so round 1 was
resumed from the shift session's database (``round1_shift.odb``) with the
rest of the stage's recipe, as ``make -n postroute`` lists it at 0e2c93d.
Both rounds ran at 8 threads from the final database of route_8, whose
stage keys are those of HEAD.

Round 1 (run p16r1)
-------------------

Round 1's sessions read -0.458 -> -0.224 -> -0.086 ns on the estimate
(1,704, 16 and 81 instances), as in build p15. The launch register moves
now keep their clock pin within 100 ps of slew, and six registers moved
(accumulator deposit registers, ``sb0.rdata[48]`` and ``sb1.rdata[60]``
and ``[59]``). The route left no violation. Round 2's first session then
read round 1's result on sign-off's SPEF (``postroute_parasitics_2``):
setup -0.167 ns (TNS -1.430 ns), hold 0.028 ns at the fast corner, four
fanout pins. The own checks on that SPEF::

   core_clk: 11353 registers, insertion min 2.784 mean 3.284 max 3.595 ns, spread 0.811 ns
   cfg_clk: 326 registers, insertion min 3.024 mean 3.118 max 3.469 ns, spread 0.445 ns
   cfg_clk mean arrival -0.166 ns from core_clk's
   CLOCK PASS
   pass output stage interpolator: worst setup slack 1.181 ns, reserve 1.000 ns
   pass output stage updater: worst setup slack 1.116 ns, reserve 1.000 ns

The session's own view had the means 0.073 ns apart. The clock check
takes the late arrivals, and on the SPEF cfg_clk's root nets came out
about 0.08 ns faster than their estimate.

Round 2 (run p16)
-----------------

Round 2 moves no clock. Its functional sessions read -0.167 -> -0.208 ns
and -0.098 -> -0.218 ns (200, 0 and 8 instances). The repair touches
nets that then leave the SPEF for the estimate, which reads these paths
about 0.1 ns worse, so the resizer's view got worse while it resized two
cells and swapped six pins. The route left no violation.

The full sign-off of the result (``--record``, -j 12, 2,990 s)::

   OPEN  slack        38 of 39 items passed, 1322 s
         fail setup/func/slow_1p08V_125C: -0.15875 ns (at least 0), sb_select$_DFF_PN0_/Q to update_path.interpolator.window_tag[25]$_DFFE_PN0P_/D; 29 of 24033 endpoints miss, by 1.212 ns in all
   FAIL  clocks       16 of 17 items passed, 1735 s
         fail pending/*: nothing fails under the pending row pec:clocks: remove the row
   PASS  ir           2 of 2 items passed, 2656 s
   PASS  lvs          12 of 12 items passed, 2731 s
   PASS  drc          3 of 3 items passed, 2905 s
   PASS  routing      6 of 6 items passed, 2972 s
   SIGNOFF FAIL pec (not signed off): 27 passed; failed: clocks; open: slack

The clock class failed only on its pending row, since the clock pin that
missed its slew bar in p15 is gone, so the row was removed (run
p16_pending, ``--only clocks,slack`` at -j 8 after the row was removed,
gave ``PASS clocks 16 of 16 items passed`` and slack open as above). Hold is met in both modes,
with 0.075 ns at the fast corner. IR drop is 0.16% on VDD (1.89 mV) and
0.11% on VSS. The own checks on the same SPEF::

   cfg_clk mean arrival -0.172 ns from core_clk's
   sb1.macro/A_CLK: 3.468 ns, its 64 read registers 3.041 ns on average
   CLOCK PASS
   pass output stage interpolator: worst setup slack 1.160 ns, reserve 1.000 ns
   pass output stage updater: worst setup slack 1.118 ns, reserve 1.000 ns
   RESERVE PASS

The scan shift passes through all nine chains, and the floorplan check
passes with a routed fill of 49.6%.

.. list-table::
   :header-rows: 1

   * - Figure
     - p15 (commit 80dc590)
     - p16r1 (round 1)
     - p16 (rounds 1 and 2)
   * - setup, func slow
     - -0.105 ns, 7 endpoints, TNS -0.353 ns
     - -0.167 ns, TNS -1.430 ns (round 2's session on the SPEF)
     - -0.159 ns, 29 endpoints, TNS -1.212 ns
   * - hold, fast, both modes
     - -0.0008 ns on 1
     - 0.028 ns (session)
     - 0.075 ns, met
   * - clock slew at typical
     - 165.8 ps on 1 pin
     - not run
     - met
   * - mean arrivals apart (own check)
     - 0.272 ns, fail
     - 0.166 ns, pass
     - 0.172 ns, pass
   * - SRAM gap SB0 / SB1 (own check)
     - 0.318 / 0.448 ns
     - 0.336 / 0.429 ns
     - 0.336 / 0.427 ns
   * - reserve, interpolator / updater
     - 1.106 / 1.121 ns
     - 1.181 / 1.116 ns
     - 1.160 / 1.118 ns

Every path that misses starts at ``sb_select``, which is clocked at
3.283 ns on its leaf (``clkbuf_leaf_162_core_clk_regs``), and ends at a
``window_tag`` register clocked at 2.951 ns, after 7.2 ns of data path.
Neither p15 nor p16 moved ``sb_select``'s clock pin. p15's better setup
came from round 2's clock moves, timed on estimates, which left the hold
miss and the slow clock pin that p16 does not have. We call p16 the base,
since it is the build of main's stage keys and only the setup miss is
open. The miss stays listed after three attempts. Not run on p16r1:
sign-off itself, DRC, LVS, IR and the scan shift; its figures come from
round 2's session and the own checks on round 2's extraction.
