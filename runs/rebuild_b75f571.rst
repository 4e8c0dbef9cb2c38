Layout of RTL b75f571 from an empty build folder
================================================

Runs pec_s29 and pec_s29b, toward ``make signoff``.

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

Round 1 took the block from -0.445 ns to +0.016 ns on sign-off's
extraction, against -0.057 ns to -0.062 ns on RTL 3144495, so this layout
starts round 3 with margin where the last one did not. Most of round 1's
start was one net: ``sb1.rdata[49]``'s register drove 181 fF at 1.14 ns
slew (3 slew, 2 capacitance and 21 fanout pins in all), which the
session's electrical repair buffered::

   3    0.1807    1.1385    1.1040    4.3043 ^ sb1.rdata[49]$_DFF_P_/Q (sg13g2_sdfrbpq_1)

The make was stopped on purpose once round 2 had its stamp, to land
between runs. Round 3 (the closing round), the close stage, both ECO
stages and the three sign-offs have not run. ``make -j 2 signoff
BUILD=build/pec SIGNOFF_JOBS=4`` goes on from round 3. The two ECO
syntheses of RTL b75f571 ran at 09:01 and 09:04 beside round 1.
