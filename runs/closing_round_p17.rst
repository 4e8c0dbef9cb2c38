Closing round on the base (build p17, run p17)
==============================================

Build p16, the base until this run, left one sign-off class open: setup
-0.159 ns at the slow corner on 29 endpoints, TNS -1.212 ns (run p16),
every one from ``sb_select`` to the interpolator's ``window_tag``
registers. ``sb_select`` is clocked at 3.283 ns on its leaf
(``clkbuf_leaf_162``), ``window_tag[25]`` at 2.951 ns, on branches of the
register tree that part at the port. Round 1 of the post-route stage had
not moved it, since the SRAM read paths were the 200 worst then.

What changed
------------

The post-route stage has a closing round 3 (``flow/postroute_repair.tcl``
with ``PEC_POSTROUTE_LAUNCH``, the Makefile's ``postroute_launch``; doc/flow.rst,
Repair after routing). It extracts round 2's result and runs one
functional session on that SPEF, then the shift session and the route:

- commit 298eb5d: the clock pin of each register that launches a miss
  moves up its branch, up to three levels, while its inputs keep 0.3 ns,
  its clock pin 100 ps of slew and its paths 0.1 ns of hold. No setup
  repair.
- commit 3544bef: then the leaves of the registers that still miss get
  ``sg13g2_buf_8`` in front of their leaf buffer, sized for 0.05 ns, and
  hold is repaired to 0.1 ns as in the other rounds.
- commit 387e0f9: leaves that carry a dummy load of the tree builder
  (``clkload*``, output unconnected) count, since each window register's
  leaf has one.
- commit dd19cbd: leaves within 0.05 ns of setup count as missing too.

Rounds 1 and 2 keep their rules (the new settings are empty there), so
the stage's first two rounds give the same steps as at commit 0e2c93d.

How it ran
----------

p17 is a copy of build p16 (stage keys of synthesis to finishing
unchanged). The closing round was run by hand with the commands that
``make -n postroute BUILD=build/p17`` lists at dd19cbd, at four threads,
from the same ``postroute.odb`` as p16. Its extraction
(``postroute_parasitics_3``, -j 4) had been made at commit 298eb5d of that
same database and was kept. Each earlier version of the round was stopped
in its route session after its functional session had been read:

.. list-table:: Functional session of the closing round, slow corner, on sign-off's SPEF with the moved nets estimated
   :header-rows: 1

   * - Commit
     - Moves
     - Setup after
   * - 298eb5d
     - ``sb_select`` 3 levels earlier, its paths -0.159 -> +0.311 ns
     - -0.063 ns (TNS -0.103 ns), SB1's read register ``sb1.rdata[62]``
       (clocked 3.053 ns, behind SB1's read clock gate) to
       ``window_tag[25]``
   * - 3544bef
     - the same; 0 leaves (each had a ``clkload`` cell)
     - -0.063 ns
   * - 387e0f9
     - the same, 3 leaves one or two buffers later
     - +0.027 ns
   * - dd19cbd
     - the same, 8 leaves later (the three above and five within
       0.05 ns), 3 hold buffers
     - +0.047 ns, hold 0.100 ns at fast

The final session::

   [INFO FLW-9168] sb_select$_DFF_PN0_ clocked 3 levels earlier, setup from it -0.159 -> 0.311 ns
   [INFO FLW-9164] clkbuf_leaf_859_core_clk_regs: 3 registers, 2 clock buffers before it, setup into them -0.063 -> 0.119 ns, from them 2.926506 -> 2.822141 ns
   [INFO FLW-9165] 8 register leaves clocked later
   [INFO FLW-9141] func after slow: setup 0.047 ns, hold 0.264 ns
   [INFO FLW-9141] func after fast: setup 3.062 ns, hold 0.100 ns

The shift session read hold 0.075 ns at the fast corner before its hold
repair and 0.100 ns after it, with no instance added or changed by its own
count. The route session routed 82 nets again
(298 -> 0 violations in five passes), found no antenna net, and put the
fillers back. The final report took 16 minutes.

Sign-off (run p17)
------------------

A first full run on p17 (``-j 5``) was stopped by hand before DRC, once its
timing reports read setup +0.045 ns and hold 0.075 ns in both modes, so
that the pending row on slack could be removed first (a row under which
nothing fails must go). Commit 2cdd963 removed it, and the full run
``signoff run signoff/pec.toml -D build=build/p17 -D stage=postroute -j 6
--record --out build/signoff/p17`` then took 4,000 s beside the revisions'
ECO runs::

   SIGNOFF PASS pec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Build p16 (run p16) and build p17 (run p17)
   :header-rows: 1

   * - Figure
     - p16
     - p17
   * - setup, slow, func
     - -0.159 ns on 29 endpoints (TNS -1.212 ns), ``sb_select`` to
       ``window_tag[25]``
     - +0.045 ns, ``sb1.rdata[62]`` to ``window_tag[89]``
   * - setup, shift (slow)
     - met
     - +0.542 ns
   * - hold, fast, both modes
     - 0.075 ns
     - 0.075 ns (``h16_cell[10]`` to ``line_cells[1][80]``, not touched by
       the round)
   * - clocks, electrical, DRC (main rules), LVS, routing, antenna,
       equivalence
     - pass
     - pass
   * - IR drop, static
     - 0.16% VDD, 0.11% VSS
     - 0.157% VDD (1.89 mV), 0.107% VSS
   * - cell area
     - 1.96848 mm2
     - 1.96883 mm2 (+352 um2, with 9 ``sg13g2_buf_8`` clock buffers and 3 hold buffers added)
   * - wire length, vias
     - 7.0344 m
     - 7.0347 m, 874,808 vias

The own checks on p17 and sign-off's slow SPEF of run p17::

   CLOCK PASS (core_clk insertion mean 3.287 ns, max 3.689 ns, spread 0.905 ns;
               cfg_clk mean 0.172 ns before core_clk's; SB1 0.428 ns after its read registers)
   RESERVE PASS (interpolator 1.159 ns, updater 1.128 ns, against 1.000 ns)
   SCAN PASS (9 chains, 11,679 registers, 1,452 cycles at 40 ns)
   FLOORPLAN PASS (routed fill 49.6%)

The clock spread grew from 0.814 to 0.905 ns, against the check's 1.0 ns,
because the latest leaf is now a window register's, two buffers later.
The kit's extra DRC decks were not run on p17.
