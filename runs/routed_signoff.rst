Routed block after the first sign-off (runs place_5 to signoff_2)
=================================================================

Run signoff_1 on the routed block of route_3 found setup 7.53 ns short on
1,116 endpoints, 470 slew and 166 capacitance misses and 48 antenna nets.
Three causes stood behind most of it.

* The convolution lanes did not fit in the 360 um channel between the
  upright coarse banks. The placer split them on both sides of CB0, and
  their nets to the CB0 write data went round the macro (worst path from a
  lane's carry register to ``cb0_wdata``).
* The passage under SB1 was 100 um high, and its horizontal tracks ran out
  once the repair after global routing buffered the nets between the loader
  channel and the band (GRT-0232 in run route_1). So that repair was
  skipped, and the slew and capacitance misses stayed.
* The placer pulled some SRAM read registers towards their loads on the far
  side of the macro (SB1's read register of bit 50 sat 300 um east of its
  pin, 670.7 fF on ``A_DOUT[50]``).

The post-route antenna repair had also been skipped, since the fillers left
its diodes no site (DPL-0036 in run route_2).

Fixes
-----

The coarse banks now lie flat at the east end, CB0 on the north edge and
CB1 mirrored on the south edge, with their pins facing each other across
1,120 um of open core, so that the lanes, the reducer and the interpolator
reach both from one area. The shot buffers are centred in height, which
leaves about 300 um above and below SB1. After global placement
``flow/place.tcl`` moves each of the 528 registers that an SRAM output
feeds to 22 um outside its pin edge (FLW-9112). The repair after global
routing is on again, and ``flow/antenna_route.tcl`` runs up to two antenna
rounds after detailed routing with the fillers taken out and put back.

Placement (place_5, slow corner, placement parasitics, functional view)::

   worst slack max -0.181
   tns max -3.855
   utilization 46.2% (cells 1.764 mm2, macros 0.948 mm2, core 5.875 mm2)

Route_4 is the rebuild of the same flow from an empty build folder at
commit ee5ec18 (8 threads). Placement and the clock tree came out exactly
as in place_5 and cts_2. The global route has no overflow, and the repair
after it now runs:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          453678        226273           49.88%             0 /  0 /  0
   Metal3          965781        415525           43.02%             0 /  0 /  0
   Metal4         1120528        192688           17.20%             0 /  0 /  0
   Metal5         1558513        165398           10.61%             0 /  0 /  0
   [INFO RSZ-0038] Inserted 27 buffers in 29 nets.
   [INFO RSZ-0040] Inserted 181 buffers.
   [INFO RSZ-0032] Inserted 7 hold buffers.

The detailed router went from 28,532 violations to none in 39 minutes
(9.4 GB), including one antenna round that repaired the last antenna net.
The flow's own view after the final report is -0.03 ns, with the output
stages held 1.0 ns short.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis and floorplan
     - 3
   * - placement
     - 13
   * - clock tree
     - 7
   * - global route and repair
     - 14
   * - detailed route and antenna round
     - 39
   * - final report and GDS
     - 8

Sign-off (run signoff_2)
------------------------

``signoff run signoff/pec.toml -D build=build/p8 -j 6 --record`` judged the
final database of route_4 in both modes at the slow, typical and fast
corners, at commit a9d794f. Every check but the DRC finished. Against signoff_1:

.. list-table::
   :header-rows: 1

   * - Check
     - signoff_1 (route_3, partial)
     - signoff_2 (route_4, full)
   * - slack, func setup, slow
     - -7.53 ns, 1,116 endpoints
     - -0.676 ns, 158 endpoints, TNS -11.05 ns
   * - slack, hold, fast
     - -0.44 ns, 195 endpoints
     - -0.055 ns, 42 endpoints
   * - electrical, slow
     - 470 slew, 166 capacitance pins
     - 60 slew, 16 capacitance pins
   * - antenna
     - 48 nets, ratio up to 479.9
     - pass
   * - routing
     - not finished
     - pass, 6 of 6
   * - clocks
     - not finished
     - 15 of 16, cfg_clk port skew 0.502 ns against 0.5
   * - lvs, ir, sdc, constrained, exceptions
     - not finished
     - pass
   * - bench, coverage, mutants, gatesim, equiv, rtl, crossings,
       structure, placement, macros, grid, power, parasitics, corners
     - pass (bench, coverage and mutants in CI)
     - pass
   * - size
     - 104,720 cells
     - 104,720 cells

The DRC had not finished when the session ended. The kit's front, back,
wells and four of its extra rule decks had finished with no violation, and
two extra decks (extra0 and extra4, one core each) were still running after
four hours. The goals and record checks had not reported either, and
``runs/signoff.csv`` was not written.

The worst setup path is now one of many small ones. It runs from
``sb_select`` through a ``sg13g2_buf_1`` repair buffer on 240 fF (1.51 ns
slew) and a ``nand2b_2`` on 319 fF to ``accumulator.head_dose[2]``::

   8  240.1581    1.5094    1.1495    4.9893 ^ place43651/X (sg13g2_buf_1)
   2  319.1839    1.5632    1.3401    7.4180 v _240206_/Y (sg13g2_nand2b_2)
   2  144.4572    2.1714    1.8372    9.2553 ^ _240208_/Y (sg13g2_o21ai_1)
                                     -0.6759   slack (VIOLATED)

The flow read -0.03 ns on the same block. Sign-off extracts with 20 ohm
per via and the kit's own rules, and the flow's wire estimates leave the
via resistance out, so long nets with many vias come out slower at
sign-off. The worst slew pins are SB1's address and mask inputs (A_ADDR[8]
1.442 ns against 0.595) and its read registers' outputs (sb1.rdata[31]
473.6 fF against 300).

The own checks on the same database: the scan shift passes on all nine
chains. The floorplan check fails on utilization alone (49.0%, with the
clock trees, hold buffers and diodes counted), since it holds the routed
database to the placed target. The clock check with sign-off's slow-corner
parasitics fails on CB1 and FB10, clocked 0.572 and 0.571 ns after their
read registers. Those registers sit behind the read clock gates on the
2 mm leaf net ``clknet_leaf_3_core_clk`` and arrive at 2.52 ns, against a
core_clk mean of 3.00 ns.

Clock-gate chains in the tree (run route_5, withdrawn)
------------------------------------------------------

An estimate on the tree of cts_2 gave the clock pins of the SRAM read gates
up to 534 ps of slew at the typical corner (sign-off's limit is 150 ps),
because the tree builder takes a clock gate as one sink and left some at
the end of 0.6 to 1.1 mm of leaf wire. A chain of buffers to every gate
more than 400 um from its driver brought all of them under 120 ps in the
estimate. With that tree (commit a9d794f) the repair after global routing
ended at -0.320 ns instead of -0.083 ns, and its incremental route
stopped::

   [ERROR GRT-0116] Global routing finished with congestion.

Sign-off of route_4 then passed clock slew on the routed block anyway, so
the change was withdrawn (commit d8dbc95).

ECO against sign-off's parasitics (run eco_1)
---------------------------------------------

``make eco`` (``flow/eco.tcl``) read the SPEF files of a sign-off
extraction of route_4 and repaired the block in the functional view::

   worst slack max -0.68
   worst slack min -0.06
   [INFO RSZ-0038] Inserted 42 buffers in 104 nets.
   [INFO RSZ-0051] Resized 45 instances: 45 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 254 hold buffers.
   [INFO FLW-9130] 2995 nets to route again

The detailed router cleared the changed nets in five iterations, and two
antenna rounds left no antenna net. Sign-off of that database (run
signoff_3, stopped during the DRC, so partial) found hold clean, 5
capacitance and 43 slew pins, and a new recovery miss of -0.054 ns on 8
endpoints in the shift mode, but setup at -1.245 ns on 1,009 endpoints
(TNS -364.6 ns). The repair had read +0.10 ns. Its new fanout buffers,
timed with estimates without via resistance, were small cells on long
routed nets::

   8  175.9477    1.1090    0.9233    5.5383 ^ fanout50194/X (sg13g2_buf_1)
   8  201.8634    0.6411    0.5927   11.2542 ^ fanout50191/X (sg13g2_buf_2)

The ECO is not used, and ``make signoff`` judges the flow's final
database. The script now keeps ``sg13g2_buf_1`` and ``sg13g2_buf_2`` out
of the repair and asks for 0.3 ns of setup margin (run eco_2 below).

Second ECO trial (run eco_2)
----------------------------

With those two buffer sizes kept out and a setup margin of 0.3 ns, the
repair resized 87 cells, added the same 42 buffers and 254 hold buffers,
and 3,095 nets were routed again without a router violation or antenna net.
Sign-off of that database, run with ``--only slack,electrical,clocks,
antenna,routing -D stage=eco`` and so partial:

.. list-table::
   :header-rows: 1

   * - Figure
     - route_4 (signoff_2)
     - eco_1
     - eco_2
   * - func setup, slow
     - -0.676 ns, 158 endpoints, TNS -11.05
     - -1.245 ns, 1,009 endpoints, TNS -364.6
     - -0.416 ns, 196 endpoints, TNS -17.5
   * - hold, fast
     - -0.055 ns, 42 endpoints
     - pass
     - pass
   * - recovery, shift, slow
     - pass
     - -0.054 ns, 8 endpoints
     - -0.648 ns, 169 endpoints
   * - slew and capacitance pins, slow
     - 60 and 16
     - 43 and 5
     - 38 and 4
   * - cfg_clk port skew
     - 0.502 ns
     - 0.505 ns
     - 0.504 ns

The worst setup endpoint is again ``accumulator.entry_data[979]``, where
the repair had ended, and the reset pin's recovery paths in the shift mode
now miss. The ECO repairs in the functional view only, with the scan
enable held at 0, so nothing it changed was timed in the shift mode. That
is the likely cause of the recovery misses, but the changed cells on those
paths have not been read yet. Neither trial is used. The next one
should time both modes and end with a second round on its own sign-off
parasitics, since each round's changed nets are estimated without via
resistance.

Rebuild and full sign-off (runs route_6 and signoff_4)
------------------------------------------------------

The build folder was empty at the start of this session, so ``make finish
BUILD=build/p8`` rebuilt the block from the committed files at flow commit
ee5ec18 (8 threads, run route_6) in 3 h 29 min: synthesis to the clock
tree 54 minutes, global route and its repair 29 minutes.
``scripts/placed_timing.tcl`` on its placed database gives place_5's
figures exactly (-0.181 ns, TNS -3.855 ns, output stages 0.495 and 0.198
ns, 46% utilization). The global route
gave the same demand on every layer as route_4, with zero overflow and the same 27 + 181 repair buffers and 7
hold buffers. The detailed router took 1 h 45 min here (39 min in route_4,
on another machine), with two antenna rounds and no violation or antenna
net at the end. The flow's view after finish is again -0.03 ns.

The kit's extra DRC rules had kept run signoff_2 from finishing: after four
hours two of the decks that split them were still running, on one core
each. Sign-off leaves those rules out of a release for a design of over
10,000 cells, and a design may do the same with ``decks.extra_rules =
false``. Commit e52eb4b does that for the full run, and keeps the extra
rules for a run of their own (``-D decks=extra``, ``make
signoff-extra-drc``). That run was not started in this session, since it
could not have finished before the session's end; the extra rules have no
result on route_6. In signoff_2 the extra decks extra1, extra2, extra3 and
extra5 had finished clean on route_4.

``signoff run signoff/pec.toml -D build=build/p8 -j 10 --record`` at commit
e52eb4b (run signoff_4) finished in 60 minutes::

   PASS  drc          3 of 3 items passed, 3239 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pec (not signed off): 25 passed; open: size, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every class of violation is now known. Each open check has its row in
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - signoff_4 (route_6), both modes where the mode is named
   * - size
     - 104,720 cells against 96,000
   * - slack, setup, func, slow
     - -0.676 ns on 158 of 24,129 endpoints, TNS -11.05 ns; shift meets
       setup
   * - slack, hold, func and shift
     - fast -0.055 ns on 42 endpoints, slow -0.044 ns on 3, typical
       -0.024 ns on 5, all on scan data (SCD) pins, for example
       ``core_config.tap32_2[9]`` to ``update_path.interpolator.row_down[0][25]``
       at the fast corner and ``regfile.committed_values[8]`` to
       ``regfile.reset_sync.stage[0]`` at the slow corner
   * - electrical, func and shift
     - slow 60 slew and 16 capacitance pins, typical 39 and 9, fast 41 and
       7; worst SB1 ``A_ADDR[8]`` 1.442 ns and ``sb1.rdata[31]`` 473.6 fF
   * - clocks
     - cfg_clk port skew 0.502 ns against 0.5 (``axil_bvalid``, 4 of 172
       port registers over); 15 of 16 items pass

Passed: lock, design, structure, bench (15 of 15), coverage, crossings,
equiv, antenna, placement, grid, gatesim (22 of 22), mutants, power,
macros, parasitics, corners (12 of 12), rtl, exceptions, constrained, sdc,
ir, routing, lvs, drc (main rules) and goals (die area and aspect). The
size, setup, fast-corner hold, slow-corner electrical and port-skew figures
are those that signoff_2 reported on route_4, and ``runs/signoff.csv`` holds the 16 recorded figures of
signoff_4 (written by ``--record``).

The own checks on the final database of route_6: the scan shift passes on
all nine chains at 40 ns; the floorplan check fails on utilization alone
(49.0%); the clock check with signoff_4's slow-corner SPEF fails on CB1 and
FB10 (0.572 and 0.571 ns from their read registers), as on route_4.

No ECO ran in this session. One reading bears on the shift-mode misses
of eco_2: OpenROAD timed route_6's final database with the shift
constraints and signoff_4's slow-corner SPEF, and every path from the reset
pins meets its 8.0 ns bound by 3.606 ns or more (worst ``core_rst_n``
through the AXI4-Lite read multiplexer to ``regfile.axil.axil_rdata[11]``).
The -0.648 ns of eco_2 can therefore not come from a little delay added to
those paths, and its cause is still not found; the eco_2 database no longer
exists, so it was not read. The notes on the next ECO above stand.
