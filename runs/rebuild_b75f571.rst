Layout of RTL b75f571 from an empty build folder
================================================

Runs pec_s29, pec_s29b, pec_s30 and pec_base_s30, toward ``make signoff``.

The mend of design review C2 (the first tile after a reset waits out
``settling``) changes the netlist, so the base and both revisions are laid
out again. The old base folder was moved aside, and ``make -j 2 signoff
BUILD=build/pec SIGNOFF_JOBS=4`` started from an empty ``build/pec`` at
06:00 with commit b75f571 (run pec_s29), at 8 threads. At 08:57, as the
finishing stage wrote its stamp, that make was ended by its process group
and started again at commit 93286d7 (run pec_s29b), whose post-route stage
keeps each round under a stamp of its own. The keys of every stage up to
finishing are the same at both commits, so the second make went on at
post-route round 1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
     - RTL 3144495 (run pec_mend)
   * - synthesis, floorplan
     - 06:07
     -
     -
   * - placement
     - 06:35
     - worst slack +0.004 ns in the detailed placement report
     - -0.24 ns
   * - clock tree
     - 07:03
     - mean arrival ``core_clk`` 3.301 ns, ``cfg_clk`` 3.270 ns after the
       balance
     -
   * - repair after global routing
     - 07:22
     - -1.110 ns on 1,454 endpoints at its start, -0.612 ns (TNS
       -95.6 ns, 269 endpoints) at its end, 133 buffers, 743 sized,
       37 removed, 216 hold buffers; 0 overflow at 24.2% use
     - -1.176 ns at its start, -0.267 ns at its end
   * - detailed route and antennas
     - 08:40
     - 0 violations; 32 antenna nets, then 2, then 0
     - 0 violations, 0 antenna nets
   * - finishing
     - 08:57
     - -0.09 ns, TNS -0.19 ns (the flow's final report, reserve held)
     - +0.18 ns
   * - post-route round 1
     - 10:15
     - sign-off's SPEF of the final database: -0.445 ns (TNS -46.3 ns),
       hold -0.020 ns at fast, 3 slew, 2 capacitance and 21 fanout pins;
       worst from ``sb1.rdata[49]``, whose register drove 181 fF at
       1.14 ns slew. After the first session -0.114 ns on estimates (11
       buffers, 57 sized, 1,610 instances changed); the second session
       read -0.217 ns
     - -0.057 ns on sign-off's SPEF, 0.000 then -0.060 ns after the
       sessions
   * - post-route round 2
     - 11:16
     - sign-off's SPEF of round 1: setup +0.016 ns, hold 0.053 ns at
       fast (shift +0.232 ns, 0.078 ns); 79 instances for hold, to
       0.100 ns on estimates; route 0 violations
     - -0.062 ns on sign-off's SPEF of round 1
   * - post-route round 3 (closing round)
     - 12:31
     - sign-off's SPEF of round 2: setup +0.018 ns, hold 0.075 ns at
       fast; three register leaves clocked later (0.018 -> 0.110 ns into
       them), one hold buffer, 8 instances; +0.044 ns on estimates; route
       0 violations, 0 antenna nets
     -
   * - close stage
     - 13:26
     - sign-off's SPEF of round 3: setup +0.044 ns, hold 0.076 ns at fast;
       nothing sized. Its route session ran all the same (about 15
       minutes), since its list of changed instances holds one empty line
     - one buffer sized, -0.0019 -> +0.014 ns

Round 1 took the block from -0.445 ns to +0.016 ns on sign-off's
extraction, against -0.057 ns to -0.062 ns on RTL 3144495, so this layout
started round 3 with margin where the last one did not. Most of round 1's
start was one net: ``sb1.rdata[49]``'s register drove 181 fF at 1.14 ns
slew (3 slew, 2 capacitance and 21 fanout pins in all), which the
session's electrical repair buffered::

   3    0.1807    1.1385    1.1040    4.3043 ^ sb1.rdata[49]$_DFF_P_/Q (sg13g2_sdfrbpq_1)

The make was stopped on purpose once round 2 had its stamp, to land
between runs. The two ECO syntheses of RTL b75f571 ran at 09:01 and 09:04
beside round 1.

Round 3 and the close stage
---------------------------

Run pec_s30 is ``make postroute BUILD=build/pec SIGNOFF_JOBS=4`` at commit
5a815b8, started at 12:03 with ``build/pec`` as the last session left it.
The keys of every stage were those of the stamps, so it went on at round
3. Its launch session read +0.018 ns of setup on sign-off's extraction of
round 2 and clocked three register leaves later, which left +0.044 ns on
estimates and hold at 0.100 ns. The close stage then read +0.044 ns on
sign-off's extraction of that result and sized nothing.

Sign-off of the base
--------------------

Run pec_base_s30 is the base's part of ``make -j 2 signoff BUILD=build/pec
SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record`` at commit 161a220, started at
13:26 beside the clamp's ECO stage. ``signoff run signoff/pec.toml -D
build=build/pec -D stage=postroute -j 4 --record`` ended at 14:38 with
SIGNOFF PASS: 29 checks pass, and frozen, rebuilt, levels, faults and
record do not apply (the record check wrote 16 figures).

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL b75f571 (run pec_base_s30)
     - RTL 3144495 (run pec_base)
   * - setup, slow, func
     - +0.0436 ns, ``sb1.rdata[49]`` to ``window_tag[18]``
     - +0.0138 ns
   * - hold, fast, both modes
     - 0.0765 ns
     - 0.0527 ns
   * - shift, slow
     - +0.235 ns (recovery from ``core_rst_n``)
     - +0.383 ns
   * - cells placed, cell area
     - 134,514, 1,969,898 um2 (49.7%)
     - 1,963,921 um2 (49.6%)
   * - wire length, vias
     - 7.084 m, 875,961
     - 7.074 m
   * - power at the workload (typical)
     - 139.2 mW
     - 138.4 mW
   * - IR drop
     - 0.17% on VDD, 0.16% on VSS
     - 0.15%, 0.13%

The base's own checks in the same part passed: scan shift (9 chains, 7 of
1,420, one of 1,415, the cfg chain 330), floorplan on the routed and the
placed database, clock trees (``core_clk`` mean insertion 3.178 ns, spread
0.877 ns, ``cfg_clk`` 0.058 ns before it, every SRAM within 0.384 ns of
its read registers), the late-change reserve (interpolator 1.147 ns,
updater 1.057 ns, against 1.0 ns), the reset state, and the clock window
(-0.213 to +0.186 ns, run window_base_s30). The schedule check failed on
its listed miss, so the part wrote exit status 1.
