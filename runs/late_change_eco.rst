Late changes as ECOs on route_6 (run eco_h6)
============================================

This run tried the ECO stage (``make eco-rounding`` and ``make
eco-clamp``, described in the flow document under Late changes) on the
routed database of run route_6, the only routed base there is so far.
Route_6 is not signed off: setup, hold, slew and capacitance are open in
the base, so each revision is judged here by what the ECO changes.

Set-up
------

The build folder of route_6 was copied (``cp -a build/p8 build/h6``).
Route_6 was synthesized from the RTL before the update-path change that
moved RTL freeze, so the patches of ``eco/`` were applied to a copy of
that RTL (commit 3854449) and not to the present sources. Both apply
there without fuzz. The stage targets were run from a checkout of that
commit with the new ``Makefile``, scripts and configurations, two threads
each::

   make eco-rounding eco-clamp BUILD=build/h6 ECO_RTL=build/h6/eco_rtl NUM_CORES=2 \
     -o build/h6/stamps/finish-b894ed6d9a440345

The ``-o`` holds the base as it is. The stamps of route_6 carry the keys
of its own flow commit, so without it ``make`` would rebuild the base.

Finding the patch
-----------------

A first version of ``scripts/eco_cones.py`` matched the two netlists by
structure, with buffers looked through and like pins sorted. On the
rounding netlist it found 5,320 changed register inputs, nearly all in the
accumulator, and a patch of 52,511 gates. ABC had mapped logic far from the
change differently, so structural matching is no use here. The script now
simulates both netlists on the same 32,768 random patterns and compares
the patterns (see the flow document). It runs in about 27 s a revision.

.. list-table::
   :header-rows: 1

   * - Figure
     - rounding
     - clamp
   * - changed register inputs
     - 48 (``level_fine``, ``level_32``, ``level_16``)
     - 27 (``upd_wd_wr_data[12:0]``, ``handover_word[16:4]``,
       ``axil_rdata[10]``)
   * - registers added
     - 0
     - 4
   * - gates added
     - 1,626
     - 133, and 3 tie cells
   * - base cells removed (dead)
     - 1,252
     - 75, and 6 antenna diodes

The clamp's changed inputs are those the specification predicts. Bits 15
to 13 of the new dose are the same for ``DOSE_MAX`` (0xE000) as for the
saturated 0xFFFF, so only bits 12 to 0 change. The four new registers are
``core_config.clamp_sticky``, ``core_config.clear_seen[2]``,
``regfile.clear_toggle[2]`` and ``update_path.updater.clamp_event``. Each
took the clock net of the nearest base flop on its own root and joined the
scan chain ahead of it::

   [INFO FLW-9145] core_config.clamp_sticky$_SDFF_PP0_ on clknet_leaf_379_core_clk_regs, scan ahead of core_config.tile_cycles_core\[10\]$_SDFF_PP0_
   [INFO FLW-9145] regfile.clear_toggle\[2\]$_SDFFE_PP0P_ on clknet_2_0_0_cfg_clk_regs_far_net, scan ahead of regfile.core_reset_sync\[0\]$_DFF_P_

The rounding patch is the whole multiply-add of all three levels. The
patched RTL adds the half LSB inside the column sum, so synthesis folds the
constant into the multiplier's adder tree, and no net of that tree keeps
the function it had in the base. Bit 11 of the sum, which the rounding
needs, does not exist in the base at all, since the base drops the low
twelve bits. To see what the rounding costs when the adder is kept, we ran the same
synthesis and ``scripts/eco_cones.py`` on the RTL form that the delay
measurement of ``scripts/eco_delay.sh`` uses
(``tests/cases/eco_rounding_kept_adder.patch``, applied to the same copy):
the column sums are kept, and bit 11 of each is added behind them. It
changes the same 48 register inputs, and its patch is 191 gates (43 of them
XOR and XNOR), well within 300. That form is not the patch of ``eco/``,
so it was taken no further. Meeting the 300-cell limit needs the rounding
patch rewritten in that form, which is a change to ``eco/rounding.patch``
and its owner's decision.

Place and route
---------------

``flow/eco_patch.tcl`` legalized the new cells with every base cell
locked. No base cell moved, and the displacement of the new cells was
small (clamp: 140 cells, at most 71.7 um, HPWL unchanged to 0.01%). The
first try stopped with a segmentation fault in the incremental global
router, on the first connection of a new, unplaced flop to a routed base
net. New cells are now placed at the core's corner when they are created.
The incremental global route then ended without a congestion error
(GRT-0116) on 230 nets (clamp) and 2,061 nets (rounding). In incremental
mode the router prints no overflow table, so the overflow figure below
rests on that.

.. list-table::
   :header-rows: 1

   * - Step (two threads a revision)
     - rounding
     - clamp
   * - synthesis of the patched copy
     - 4 min 12 s
     - 4 min 20 s
   * - patch from the netlists
     - 27 s
     - 26 s
   * - patch, placement, incremental global route
     - 1 min 4 s
     - 1 min 32 s
   * - detailed route, pin access included
     - 86 min, 0 violations
     - 84 min, 0 violations
   * - antenna rounds
     - 3 antenna nets, stopped
     - one round, 4 diodes, 69 min, then 0 antenna nets and 0
       violations
   * - GDS
     - not reached
     - 1 min
   * - whole target
     - stopped after 88 min
     - 158 min

Of each detailed route, about 33 minutes went to pin access over the whole
block before any net was routed, and the machine was shared with other
runs. The router's violations fell from 1,805 after the first iteration to
0 after the fifth (rounding), and from 1,144 to 0 (clamp). After it,
``check_antennas`` found 3 nets on the rounding revision. On the clamp
revision the first antenna round put in 4 diodes, routed again to 0
violations and left no antenna net, so the second round was not needed.
The rounding run was stopped at its first antenna round to leave its
threads to the checks, so it has no final database.

Sign-off
--------

The checks that need no routing were run on each revision's placed and
globally routed database (``eco_placed.odb``), with ``--only
lock,design,equiv,frozen,goals`` and the revision's own configuration
pointed at that file:

.. list-table::
   :header-rows: 1

   * - Check
     - rounding
     - clamp
   * - lock, design
     - pass
     - pass
   * - equiv, against the revision's synthesis
     - pass, 11,727 registers, 198 s
     - pass, 166 s
   * - frozen: pins, pin order, outline, clock tree, placement
     - pass, 1,252 removed cells listed
     - pass
   * - goal eco_instances (cells added and moved, at most 300)
     - fail, 1,626
     - pass, 140
   * - nets rerouted (frozen's figure)
     - 1,784
     - 190

Each revision's design description lists the patched copy, and ``design``
passes on it. ``equiv`` proves every register's next state, clock and reset
and every macro input of the layout's netlist equal to the revision's
synthesis, so the cut points that the random patterns chose were all true.
The goals on die area, aspect and tile cycles need figures of checks that
were left out, so they show as errors in a partial run. A first frozen run
on the clamp revision showed how the check counts: removed cells but not
diodes under placement, new flops under clock tree, and a name under
``except`` that matches no change fails the check. The ``except`` list is
therefore written by ``make`` from the ECO's own record.

The scan shift check (``scripts/scan_shift.sh``) passed on both placed
databases. The clamp's four new flops are on the chains, which grew by one
or two registers each:

.. list-table::
   :header-rows: 1

   * - Scan shift
     - base (route_6)
     - rounding
     - clamp
   * - scan registers, all on a chain
     - 11,727
     - 11,727
     - 11,731
   * - core chains
     - 1,419 to 1,426
     - 1,419 to 1,426
     - 1,419 to 1,428
   * - configuration chain
     - 326
     - 326
     - 327
   * - result
     - pass
     - pass
     - pass

After the run, ``flow/eco_patch.tcl`` was changed to remove the wires of
every net that lost a pin (the old net of each changed register input, and
the scan net ahead of each new flop), as well as those of the new cells'
nets. In this run those old wires were left in place, and the detailed
router cleared whatever they broke on its own (0 violations).

Clamp revision, routed
----------------------

On the clamp revision's final database, ``--only
routing,antenna,slack,electrical`` (four jobs) gave the following within
the time of this session:

::

   PASS  antenna      1 of 1 items passed, 240 s
   FAIL  electrical   1 of 19 items passed, 976 s
           fail fanout/func/slow_1p08V_125C: 6 pins over; worst eco_clamp_33/Y 18 (at most 8), _296795_/Y 15 (at most 8)
   FAIL  slack        31 of 39 items passed, 978 s
           fail setup/func/slow_1p08V_125C: -2.4412 ns (at least 0), update_path.updater.product_digits[1]$_DFF_P_/Q to update_path.updater.handover_word[13]$_DFFE_PN0P_/D; 182 of 24137 endpoints miss, by 48.29 ns in all
           fail recovery/shift/slow_1p08V_125C: -0.060474 ns (at least 0), core_rst_n to accumulator.fine_valid_00[210]$_DFFE_PN0P_/RESET_B; 22 of 4409 endpoints miss, by 0.9957 ns in all

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - base, route_6 (signoff_4)
     - clamp revision
   * - func setup, slow
     - -0.676 ns, 158 endpoints
     - -2.441 ns, 182 endpoints
   * - shift recovery, slow
     - pass
     - -0.060 ns, 22 endpoints
   * - hold, fast
     - -0.055 ns, 42 endpoints
     - -0.055 ns, 41 endpoints
   * - slew and capacitance pins, slow
     - 60 and 16
     - 58 and 16
   * - fanout pins over 8
     - 0
     - 6
   * - antenna
     - pass
     - pass

The clamp's own logic is what fails. The patch cells come from synthesis at
their smallest size, with ABC's fanout buffers looked through, so one new
NAND drives 18 loads and a base gate gained loads to 15. The new output
stage of the updater then misses setup by 2.44 ns. The stage has no
repair step yet. It needs ``repair_design`` and setup repair with every
base cell held by ``dont_touch``, so that only the new cells are sized and
buffered, and a new flop should take a reset net by its load as well as by
its root. The 22 recovery misses in the shift mode are on the core reset,
which the new ``clamp_event`` flop joined, and have not been read further.

Not run
-------

The ``routing`` check of the clamp revision was still running at the end
of this session. The ``rtl`` check against the patched RTL itself, DRC and
LVS were not run on either revision, nor any check of the rounding
revision's routed layout, which does not exist. Nothing here is signed
off.

Repair of the new cells
-----------------------

``flow/eco_patch.tcl`` now repairs the new cells after their first
legalization and before the nets are routed again. Every base cell is set
``dont_touch``, and so is every net that reaches no new cell, together
with the clock, reset and scan-enable nets of the new flops. The session
then reads ``flow/pec_func.sdc`` as sign-off does (no ``PEC_FLOW``,
``::clock_tree_built`` set, clocks propagated), estimates placement
parasitics with the flow's layer RC of ``flow/rc.tcl``, and runs
``repair_design``, setup repair and hold repair. A second legalization
follows with the base cells locked. The session reports worst setup (slow)
and hold (fast), overall and through the patch's gates, before and after
repair, and counts the added and the moved instances. It stops if these
exceed 300 together. Repair buffers are listed in ``eco_instances.txt`` with
the patch cells. Because the flow's own constraints (``eco_in.sdc``) keep
the late-change paths 1 ns inside the period, the session no longer reads
them, and the ECO stage's key in the ``Makefile`` now includes
``flow/pec_func.sdc``.

Three limits of the resizer shaped the script. A net that has a base cell
among its loads must be held as well, because ``repair_design`` stops when
a buffer would take a ``dont_touch`` load::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'place35298/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _158684_

Pin swaps and gate clones reconnect inputs on held nets, which odb refuses
(``ODB-0372``), so setup repair runs with ``-skip_pin_swap`` and
``-skip_gate_cloning``. ``sta::max_fanout_violation_count`` crashes on this
database (signal 11 in ``CheckFanouts::check``), so slew, capacitance and
fanout are counted from ``report_check_types``.

The shift mode cannot be timed in the same session. After ``sta::clear_sta``
(OpenSTA has no command that drops constraints), reading
``flow/pec_shift.sdc`` stops in sign-off's port-budget script, which keeps
its own record of the functional mode's input delays::

   Error: pec_shift.sdc, 36 shot_in_valid already has an input delay with a reference pin, which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

The shift check (and any hold repair it needs) therefore has to go into a
session of its own on ``eco_placed.odb``. That session has not been written.

Trial on route_6
~~~~~~~~~~~~~~~~

The build folder of the first trial was copied (``cp -a build/h6
build/h12``). The patch stage alone was run from the present checkout, on
the stage's own inputs as ``make`` prepares them (``final.odb`` as
``eco_in.odb``, the cones from ``scripts/eco_cones.py``), with four threads::

   PEC_ECO_NAME=clamp make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/h12/orfs \
     FLOW_VARIANT=eco_clamp RUN_SCRIPT=flow/eco_patch.tcl RUN_LOG_NAME_STEM=eco_patch NUM_CORES=4 run

The clamp's cones are the same as in the first trial (133 gates, 4
registers). Its timing before and after repair, on placement parasitics:

::

   [INFO FLW-9147] func before repair: setup -2.297 ns (slow), hold 0.006 ns (fast), through new cells -2.297 and 0.258 ns, slew 14, capacitance 1, fanout 17
   [INFO RSZ-0059] Removed 6 buffers.
   [INFO RSZ-0040] Inserted 24 buffers.
   [INFO RSZ-0051] Resized 58 instances: 58 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO FLW-9147] func after repair: setup -1.840 ns (slow), hold 0.006 ns (fast), through new cells -0.729 and 0.258 ns, slew 14, capacitance 1, fanout 16

.. list-table::
   :header-rows: 1

   * - Clamp revision (placement parasitics)
     - before repair
     - after repair
   * - instances added, base cells removed
     - 140, 81
     - 160, 81
   * - base instances moved or resized
     - 0
     - 0
   * - worst setup, slow, overall
     - -2.297 ns
     - -1.840 ns
   * - worst setup, slow, through the patch's gates
     - -2.297 ns
     - -0.729 ns
   * - worst hold, fast, overall and through the patch's gates
     - 0.006 and 0.258 ns
     - 0.006 and 0.258 ns
   * - slew, capacitance and fanout pins over the limit
     - 14, 1 and 17
     - 14, 1 and 16

The session ended cleanly in about 9 minutes and wrote ``eco_placed.odb``::

   [INFO FLW-9148] 160 instances added, 0 base instances moved or resized, 0 base pins moved to new nets
   [INFO FLW-9146] 250 nets to route again

The 160 added instances are the 140 of the patch, 2 fanout buffers and 24
setup buffers, less 6 buffers that setup repair removed again, and the
``sg13g2_buf_8`` repair buffers stand in ``eco_instances.txt``. Of the 123
nets open to the repair, only nets without a base load were buffered, so no
base pin changed its net. Setup repair found 86 endpoints and left 76, after
450 iterations. Hold repair found 78 endpoints inside its 0.05 ns margin
and changed nothing. Its worst endpoint after the first moves was
``regfile.gen_value[5].gen_byte[1].byte_gate.gate/GATE``, a clock-gate
enable, at -1.840 ns. That path was not read further. It does not pass
through the patch's gates, so it may run through a new flop or through a
held net that gained new loads. The base alone reads -0.067 ns on the same
estimate. Sign-off read -2.441 ns for the unrepaired clamp revision after
routing, against -2.297 ns here. Hold needed no repair in the functional
mode.

Rounding revision
~~~~~~~~~~~~~~~~~

The present ``eco/rounding.patch`` applies to the copy of the older RTL
without fuzz (its interpolator hunk is 203 lines earlier), and its RTL
differs from the kept-adder form of the first trial in comments only. The
copy was synthesized as the stage does it (3 min), and
``scripts/eco_cones.py`` found the same 48 changed register inputs and a
patch of 191 gates, with no base cell left dead. The patch stage then ran
as for the clamp (``PEC_ECO_NAME=rounding``, ``FLOW_VARIANT=eco_rounding``)
and ended cleanly in about 3 minutes::

   [INFO FLW-9147] func before repair: setup -0.637 ns (slow), hold 0.006 ns (fast), through new cells -0.637 and 0.409 ns, slew 11, capacitance 1, fanout 11
   [INFO RSZ-0040] Inserted 5 buffers.
   [INFO RSZ-0051] Resized 9 instances: 9 up, 0 up match, 0 down, 0 VT
   [INFO FLW-9147] func after repair: setup -0.067 ns (slow), hold 0.006 ns (fast), through new cells 0.054 and 0.409 ns, slew 11, capacitance 1, fanout 11
   [INFO FLW-9148] 196 instances added, 0 base instances moved or resized, 0 base pins moved to new nets

.. list-table::
   :header-rows: 1

   * - Rounding revision (placement parasitics)
     - before repair
     - after repair
   * - instances added, base cells removed
     - 191, 0
     - 196, 0
   * - base instances moved or resized
     - 0
     - 0
   * - worst setup, slow, overall
     - -0.637 ns
     - -0.067 ns
   * - worst setup, slow, through the patch's gates
     - -0.637 ns
     - 0.054 ns
   * - worst hold, fast, overall and through the patch's gates
     - 0.006 and 0.409 ns
     - 0.006 and 0.409 ns
   * - slew, capacitance and fanout pins over the limit
     - 11, 1 and 11
     - 11, 1 and 11

``repair_design`` found nothing to repair on the open nets. The remaining
-0.067 ns is the base's own worst path on this estimate. At 196 instances
the rounding revision is now within the limit of 300.

Not run
~~~~~~~

The shift-mode timing of either revision, the detailed route
(``flow/eco_route.tcl``) and every sign-off check on the repaired databases
were not run. The figures above rest on placement parasitics, not on
sign-off's extraction.

Clamp: the missing 1.840 ns, and a first try on route_8
-------------------------------------------------------

The path to ``regfile.gen_value[5].gen_byte[1].byte_gate.gate/GATE`` on
the clamp's ``eco_placed.odb`` of route_6 (placement parasitics, 2
threads)::

   axil_awaddr[8] (in)                 11.676
   input9165/X (sg13g2_buf_1)          11.788
   _260619_/Y (sg13g2_nor4_2)          14.850   fanout 2, 309 fF, slew 4.015 ns
   place46118/X (sg13g2_buf_2)         16.062
   ...
   regfile.gen_value[5].gen_byte[1].byte_gate.gate/GATE   20.502, required 18.671, slack -1.832

``_260619_`` is a base cell (an address decode of the register file), and
its net gained the patch's new clear logic as a load, far from the
driver. Both stay held in the repair, because the net has base loads. The
patch stage now puts a new ``sg13g2_buf_4`` beside the driver of every such
net whose new loads lie more than 100 um away, and moves the new loads
behind it (commit 1c8ef90). Run again on route_6 with four threads::

   [INFO FLW-9191] 28 held nets tapped for their new loads
   [INFO FLW-9187] func before repair: setup -2.205 ns (slow), hold 0.006 ns (fast), through new cells -2.205 and 0.258 ns, slew 11, capacitance 1, fanout 17
   [INFO FLW-9187] func after repair: setup -0.516 ns (slow), hold 0.006 ns (fast), through new cells -0.516 and 0.258 ns, slew 11, capacitance 1, fanout 13
   [INFO FLW-9188] 188 instances added, 0 base instances moved or resized, 0 base pins moved to new nets

The worst endpoint is now the updater's ``handover_word[13]``, an output
stage whose reserve was 0.198 ns on route_6.

``make eco-clamp BUILD=build/p12 NUM_CORES=4`` then ran on route_8's final
database (``BASE_STAGE=final``). It first stopped in ``make eco-rtl``: the
patch's hunk for the integration notes had no trailing context and no
longer applied once the Views section followed it (fixed in 98e2e07). On
the second try the cones were far larger than on route_6::

   [INFO FLW-9183] 577 instances added, 513 removed
   [INFO FLW-9191] 33 held nets tapped for their new loads
   [INFO FLW-9187] func before repair: setup -2.394 ns (slow), hold -0.066 ns (fast), through new cells -2.394 and 0.125 ns, slew 1, capacitance 0, fanout 31
   [INFO FLW-9187] func after repair: setup -0.584 ns (slow), hold -0.066 ns (fast), through new cells -0.584 and 0.125 ns, slew 1, capacitance 0, fanout 28
   [ERROR FLW-9189] 639 instances added or moved, more than 300

``scripts/eco_cones.py`` listed 40 changed register inputs. Besides the
updater's output stage (``handover_word``, ``upd_wd_wr_data``) and
``axil_rdata[10]`` they include ``newton_error[0..9]`` and
``newton_seed[12..14]`` of the updater's Newton step, which the clamp does
not change, and the patch brings new registers ``table_base[20]``,
``table_seed[13]`` and ``table_seed[14]``. Why the cone search finds those
registers changed against the base netlist of RTL 0ac3bcd was not read.
The rounding revision was not run on route_8.

Renamed flops (run eco_cones_h20)
---------------------------------

The three new and three missing registers are the same flops under other
names. Yosys merged equivalent flops in both syntheses and kept different
names. Each pair has the same cell, clock, reset and input pattern::

   revision                     base                         Q net
   table_base[20]$_DFF_P_       table_seed[12]$_DFF_P_       step_rows[506]
   table_seed[13]$_DFF_P_       table_base[21]$_DFF_P_       step_rows[507]
   table_seed[14]$_SDFF_PN0_    table_base[22]$_SDFF_PN0_    step_rows[508]

Each new name drew a fresh pattern, so ``newton_seed[12]`` (which reads
``step_rows[506]`` in both netlists) and the cells behind it read as
changed, while its neighbour ``newton_seed[11]`` matched.
``scripts/eco_cones.py`` now pairs such flops by function before the
comparison (doc/flow.rst, late changes). Both revisions were run again on
a copy of route_8's final database (build h20, ``BASE_STAGE=final``, 4
threads). Sign-off, equivalence and the scan shift were not run on them.

.. list-table::
   :header-rows: 1

   * - route_8 final database
     - clamp, before
     - clamp, paired flops
     - rounding, paired flops
   * - changed register inputs
     - 40
     - 27
     - 48 (the interpolator's ``level_*``)
   * - registers added / removed
     - 7 / 3
     - 4 / 0
     - 0 / 0
   * - gates added
     - 564
     - 111
     - 190
   * - instances added or moved
     - 639, stopped (FLW-9189)
     - 170
     - 203
   * - detailed route and antenna violations
     - not reached
     - 0 / 0
     - 0 / 0
   * - setup after repair (slow, flow's estimate)
     - -0.584 ns
     - -0.584 ns, through the new cells
     - -0.568 ns, -0.157 ns through the new cells
   * - hold after repair (fast)
     - -0.066 ns
     - -0.066 ns
     - -0.003 ns

The clamp's four new registers are ``clamp_sticky``, ``clamp_event``,
``clear_seen[2]`` and ``clear_toggle[2]``. Both revisions now stay within
the 300-instance bound, but their setup after the patch session's repair
is still negative, so neither is ready for sign-off. The pairing rests on
random patterns, so it is probable rather than proven, and a flop that was
renamed and changed at once becomes a new flop. A flop that Yosys drops as
constant in one synthesis only is not handled (it did not occur here), and
``flow/eco_patch.tcl`` has no case for the ``drive`` line that the script
writes when an output port changes (FLW-9182).

Clamp timing and the shift mode in the patch stage (run eco_timing_h20)
-----------------------------------------------------------------------

The clamp's miss is mostly physical. Timed on the patched database (slow
corner, placement parasitics), its worst path to ``handover_word[14]``
matches the base's as far as ``_243923_`` and then runs through the new
compare and select::

   _298681_/Y      inv_1, base, (1014, 556)                       9.460
   rebuffer53561/X buf_8, net 292 x 34 um, 68 fF                  9.627
   eco_clamp_33/Y  nor3_2 (1308, 567)                             9.832
   rebuffer53558/X buf_8, net 194 x 53 um, 51 fF                 10.025
   eco_clamp_29/Y  nand3_1 (1120, 522), clamp select, fanout 12  10.275
   eco_clamp_52/Y  nand3_1 (1025, 461), 47 fF, slew 0.660        11.223
   eco_clamp_51/Y  nand2_2 (898, 359), 46 fF                     11.640
   handover_word[14]/D (774, 246)                                slack -0.620

The base reaches the same endpoint at 10.010 ns (+1.060 ns). The ECO adds
1.64 ns there, against 0.282 ns measured for the clamp in synthesis
(``make eco-delay``). The mean placement drew ``eco_clamp_33`` 294 um east
towards its other inputs, so the path goes out and back about 480 um, the
far ``handover_word`` flops sit about 550 um from the compare, the kit has
no nand3 stronger than ``nand3_1``, and the last net ends on a base flop,
so the repair may not buffer it.

``flow/eco_patch.tcl`` now places the new gates within 0.5 ns of failing
a second time with the driver of their worst input and their worst load
counted four times, gives each new flop its own scan-link buffer (so the
base flop's scan pin no longer holds the new Q net, and the hold miss from
``regfile.clear_toggle[2]`` to ``core_config.clear_seen[2]`` could be
repaired), and connects a new flop on a reset tree to a neighbour on the
same reset root. ``clamp_event`` had kept the core reset's root net 630 um
from its driver, and shift recovery from ``core_rst_n`` read -0.831 ns
(-0.139 ns with the fix). ``flow/eco_shift.tcl`` times the shift mode in a
session of its own after the patch (FLW-9193) and stops the stage when
shift hold through the new cells is below ``PEC_ECO_SHIFT_HOLD_MARGIN``
(FLW-9194, seen to fail with a margin of 10 ns on the rounding revision).
Figures from the patch sessions (build h20, ``BASE_STAGE=final``, 2
threads, not routed):

.. list-table::
   :header-rows: 1

   * - patch session
     - clamp, before
     - clamp, after
     - rounding, before
     - rounding, after
   * - instances added or moved
     - 170
     - 181
     - 203
     - 194
   * - func setup through new cells (slow)
     - -0.584 ns
     - -0.709 ns
     - -0.157 ns
     - +0.072 ns
   * - func hold overall (fast)
     - -0.066 ns
     - -0.003 ns (base, ``axil_arready``)
     - -0.003 ns
     - -0.003 ns
   * - shift setup / hold overall (slow)
     - not timed
     - -0.139 / 0.219 ns
     - not timed
     - -0.123 / 0.219 ns

The weighted placement helps the rounding and makes the clamp worse by
0.125 ns. Two other placements were worse still (the midpoint of the two
ends -0.883 ns, the output gates beside their base loads -0.969 ns), so
the repair's result moves by several tenths with the starting placement.
The clamp's miss stays open. Opening the held output net to repair, or
copying the clamp select near the far flops in the patch, are the next
steps. The hold figures "through new cells" now include paths from and to
the new flops, so before and after are not measured on the same set. The
routed results of this code, sign-off, equivalence and the scan shift of
both revisions were not run to the end.

Clamp setup through new cells, and repair after routing (run eco_repair_h20)
-------------------------------------------------------------------------------

This run took both revisions on build h20 (route_8's final database,
``BASE_STAGE=final``) through the patch with the fix below, the route, and
the new post-route repair of the ECO stage, two threads each::

   make eco-clamp BUILD=build/h20 BASE_STAGE=final NUM_CORES=2 SIGNOFF_JOBS=2
   make eco-rounding BUILD=build/h20 BASE_STAGE=final NUM_CORES=2 SIGNOFF_JOBS=2

Cause
~~~~~

The clamp's worst path after the patch session of run eco_timing_h20
(``eco_placed.odb``, slow corner, placement parasitics), with the places of
its cells::

   _243713_/Y      (sg13g2_nor2_1)   (1104,571)   9.746
   eco_clamp_29/Y  (sg13g2_nand3_1)  (1110,533)  10.372   clamp select
   fanout53554/X   (sg13g2_buf_4)    (1076,525)  10.620
   eco_clamp_53/Y  (sg13g2_nand2_2)  (1074,522)  10.732
   eco_clamp_52/Y  (sg13g2_nand3_1)  (1013,454)  11.333   46 fF, slew 0.644
   eco_clamp_51/Y  (sg13g2_nand2_2)   (893,352)  11.731   44 fF
   update_path.updater.handover_word[14]$_DFFE_PN0P_/D  (774,246)  slack -0.713

The select and the data of bit 10 meet at ``eco_clamp_53``, 580 um from
the flop, and the mean placement spread the last two gates along that
distance, because each was drawn towards the base flop it drives. Both are
at the kit's largest size, and the net into the flop has a base load, so
the repair could neither buffer it nor size its driver up. These two gates
take 1.0 ns of the 2.0 ns from the last base gate to the flop.

Fix
~~~

A first try put a buffer beside the far base load, so that the long wire
lay on a net open to the repair. The repair left it unbuffered, since it
buffers a net with one load only for slew or capacitance, and the clamp
came out at -0.855 ns. The patch now leaves base loads out of the mean
placement of the gate that drives them, so a gate stays beside its inputs,
and a base pin more than 100 um from its new driver moves behind a
``sg13g2_buf_8`` beside that driver (11 launch buffers in each revision)::

   [INFO FLW-9195] update_path.updater.handover_word\[14\]$_DFFE_PN0P_/D behind eco_clamp_launch8
   [INFO FLW-9196] 11 launch buffers for far base loads

With that alone, setup repair strung its own buffers in series on both
revisions (nine ``sg13g2_buf_8`` after ``eco_clamp_36`` on the way to
``clamp_event``, eleven before ``eco_rounding_45``, at 0.1 ns each). The
clamp read -0.320 ns and the rounding fell to -0.100 ns. Each such chain
is now cut back to its first buffer, and the setup repair runs once more,
sizing only. Removing whole chains was worse (clamp -0.382 ns, rounding
-0.006 ns). The patch session after the fix::

   [INFO FLW-9197] 15 buffers of the setup repair removed from chains
   [INFO FLW-9187] func after repair: setup -0.568 ns (slow), hold -0.003 ns (fast), through new cells -0.285 and 0.118 ns, slew 1, capacitance 0, fanout 24
   [INFO FLW-9188] 186 instances added, 0 base instances moved or resized, 0 base pins moved to new nets

The clamp's worst path now runs ``eco_clamp_29`` (0.409 ns), two fanout
buffers (0.386 ns), ``eco_clamp_53``, ``52`` and ``51`` (0.428 ns) and
``eco_clamp_launch8``, which drives 87 fF in 0.198 ns. The select is still
a ``sg13g2_nand3_1`` that drives the whole fanout tree of 26 output bits.

.. list-table:: Patch sessions on build h20, slow corner, placement parasitics
   :header-rows: 1

   * - Figure
     - clamp, eco_timing_h20
     - clamp, this run
     - rounding, eco_timing_h20
     - rounding, this run
   * - setup through new cells
     - -0.709 ns
     - -0.285 ns
     - +0.072 ns
     - +0.052 ns
   * - hold through new cells (fast)
     - 0.118 ns
     - 0.118 ns
     - not recorded
     - 0.489 ns
   * - setup overall
     - -0.709 ns
     - -0.568 ns (the base's own)
     - not recorded
     - -0.568 ns (the base's own)
   * - instances added or moved
     - 181
     - 186
     - 194
     - 203

The rounding reads 0.020 ns less than before on a path that the launch
buffers do not touch (the nine gates of its carry into ``level_16[13]``),
which is within the spread that the starting placement gives the repair.

Route
~~~~~

Both patches routed clean. Pin access took about 29 minutes of each
detailed route, on two threads and a shared machine.

.. list-table:: Route stage on build h20 (two threads a revision)
   :header-rows: 1

   * - Step
     - clamp
     - rounding
   * - detailed route, violations by iteration
     - 1,218, 495, 449, 3, 0 (46 min)
     - 532, 411, 400, 3, 0 (45 min)
   * - antenna rounds
     - 3 nets, 4 diodes, routed again to 0 violations, then 0 antenna nets
     - 0 antenna nets
   * - incremental global route
     - ended without a congestion error
     - ended without a congestion error
   * - whole route stage
     - 09:39 to 12:35
     - 09:39 to 11:27

On sign-off's extraction of the routed revisions (``--only parasitics``,
1,113 s and 1,057 s at two jobs), a session of our own read the timing
through the new cells, before any post-route repair:

.. list-table:: Routed revisions on sign-off's SPEF, before repair
   :header-rows: 1

   * - Figure
     - clamp
     - rounding
   * - func setup, slow, through new cells
     - -0.253 ns (``handover_word[9]``)
     - -0.177 ns (``level_fine[15]``)
   * - func setup, slow, overall (the base's own)
     - -0.454 ns
     - -0.458 ns
   * - hold, fast, through new cells
     - 0.176 ns (``clear_toggle[2]`` scan data)
     - 0.492 ns
   * - hold, fast, overall (the base's own)
     - -0.029 ns
     - -0.030 ns
   * - shift setup and hold through new cells
     - 2.083 ns (``clamp_event`` recovery) and 0.176 ns
     - 31.490 ns and 0.492 ns

For the clamp this is the first figure on sign-off's parasitics since the
route_6 trial, which read -2.441 ns before the stage had any repair. The
rounding's miss is the carry of the half LSB into bit 15, four new gates
(a ``sg13g2_nand4_1`` and a ``sg13g2_xnor2_1`` among them) behind a base
path that arrives at 10.10 ns.

Repair after routing
~~~~~~~~~~~~~~~~~~~~

Round 1 of the new repair stage then ran on both revisions with
``PEC_POSTROUTE_REVISION=1``. The session figures are the flow's own, on
the SPEF with the changed nets estimated::

   [INFO FLW-9141] func before slow: setup -0.454 ns, hold 0.127 ns
   [INFO FLW-9141] func after slow: setup -0.466 ns, hold 0.263 ns
   [INFO FLW-9142] func after: setup TNS -70.272 ns, slew 0, capacitance 0, fanout 3
   [INFO FLW-9143] func: 1455 instances added or changed

.. list-table:: Round 1 sessions (flow's figures, slow setup and fast hold)
   :header-rows: 1

   * - Session
     - clamp
     - rounding
   * - func, before
     - -0.454 ns, TNS -75.58 ns, hold -0.029 ns
     - -0.458 ns, TNS -75.30 ns, hold -0.030 ns
   * - func, after
     - -0.466 ns, TNS -70.27 ns, hold 0.100 ns, 1,455 instances
     - -0.466 ns, TNS -70.31 ns, hold 0.100 ns, 1,367 instances
   * - shift
     - 4 instances, hold 0.100 ns
     - 6 instances, hold 0.100 ns
   * - func again, before and after
     - -0.367 -> -0.463 ns, 212 instances
     - -0.372 -> -0.465 ns, 58 instances

The repair works on the whole block, and on a final base (``BASE_STAGE=
final``) nearly all of it goes to the base's own misses. Their worst runs
from the shot buffer's read register ``sb1.rdata[60]`` to the
interpolator's ``issue_index[4]`` (661 endpoints inside the 0.1 ns margin
before, 248 after), and the base's post-route stage closes such paths with
the read clock moves that a revision leaves out. Counted against the base by
``flow/eco_count.tcl`` on ``round1_edit.odb``, round 1 alone takes both
revisions far past the bound::

   [INFO FLW-9198] 709 cells added, 58 removed, 230 moved, 215 resized
   [ERROR FLW-9199] 939 cells added or moved, more than 300

The rounding counted 724 added, 160 moved and 116 resized (884). Of the
added cells, 186 and 203 are the patches' own. The second functional
session read the same database 0.09 ns worse after its own repair than
before it, on both revisions, which the base's round on p14 did not show
(0.003 ns before and after). That was not read further.

``flow/eco_count.tcl`` was seen to fail on a bad input (``placed.odb``
against ``final.odb`` of h20, 61,424 cells added or moved), and on the
routed clamp of the route_6-era trial it gave the patch's own list exactly
(170 added, 58 removed, the same 62 names for ``[frozen]``).

Not run
~~~~~~~

The clamp's route session was stopped as it started, and the rounding's
during its first antenna round (11 nets, 12 diodes, after the detailed
route of 3,116 changed nets went 4,926, 903, 773, 0 violations in 53
minutes), since neither could reach its GDS and the second round before
the end of this session. So neither revision has a repaired final
database, the count at the end of the stage, a new ``[frozen]`` list or
sign-off. Equivalence, the scan shift, DRC and LVS were not run on these
databases. The next step is the revision on the post-route base
(``BASE_STAGE=postroute``), where the repair would see only what the patch
brings.
