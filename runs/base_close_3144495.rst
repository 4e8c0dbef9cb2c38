Closing stage and revisions on the base of RTL 3144495
=====================================================

Stage: post-route, the close stage, both ECO stages and the sign-off of
all three databases (runs eco_names, pec_rounds, pec_close, pec_base,
eco_s28, pec_rounding_s28, pec_clamp_s28 and the windows).

Antenna repair crash in the clamp's route session
-------------------------------------------------

The clamp's ECO route session on the base of RTL 3144495 had ended its
detailed routing with no violation and then stopped in the antenna repair
(run eco_mend)::

   [INFO GRT-0012] Found 6 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
    3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, int, bool, ...

OpenROAD names each new diode ``ANTENNA_<n>``. It sets the counter once a
session, at the first call of ``repair_antennas``, to the lowest n that is
free, and then counts up without looking again. The base's 393 diodes run
from ``ANTENNA_1`` to ``ANTENNA_395`` with gaps at 93 and 94, where the
post-route rounds removed two. The first two diodes of the repair took the
gaps, the third got the name of an existing diode, ``dbInst::create``
returned no instance, and the placement of that diode read through it. The
route sessions of the base never met this, since the diodes were numbered
from 1 in the same session.

``flow/antenna_names.tcl`` fills every gap below the highest diode with a
placeholder, makes a call of no iterations so that the counter starts above
the highest diode, and removes the placeholders. Nothing is placed, and no
name of the base changes. The ECO route session sources it ahead of the
antenna rounds, and the revisions' post-route route sessions go through
``flow/eco_postroute_route.tcl``, which runs it at the first call of
``repair_antennas``. The base's own route scripts are unchanged, so the
base keeps its keys. On the old base the clamp's route session then read
(run eco_names)::

   antenna names: 393 diodes up to ANTENNA_395, 2 gaps held, new diodes from ANTENNA_396
   [INFO ANT-0002] Found 6 net violations.
   [INFO GRT-0015] Inserted 7 diodes.
   ...
   [INFO ANT-0002] Found 0 net violations.

That run was stopped after its route session, since the base then changed.

Sign-off of the post-route stage's result
-----------------------------------------

The full sign-off of ``build/pec/postroute.odb`` as the post-route stage
left it (run pec_rounds, ``-j 6 --record``, 23:29 to 00:16) failed on
slack alone::

   FAIL  slack        38 of 39 items passed, 1408 s
         fail setup/func/slow_1p08V_125C: -0.001881 ns (at least 0), sb_select$_DFF_PN0_/Q to update_path.interpolator.window_tag[60]$_DFFE_PN0P_/D; 1 of 24041 endpoints miss, by 0.001881 ns in all
   SIGNOFF FAIL pec (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Every other class passed, among them DRC, LVS, routing, antenna,
equivalence, gate-level simulation (22 of 22) and IR drop (0.153%). Hold
was 0.053 ns at the fast corner in both modes, and shift-mode setup
+0.383 ns. The path is sb_select's, as in run pec_r2, and spends 0.58 ns in
a one-size ``sg13g2_o21ai_1`` that drives 44 fF at a slew of 0.69 ns. The
revisions' bounded repair holds every base cell, so they would inherit
the miss (the rounding's round 1 read -0.002 ns in run eco_mend).

Close stage
-----------

The post-route stage now keeps its result as ``rounds.odb``, and a close
stage (``flow/postroute_close.tcl``) writes the base. It extracts the
rounds' result with sign-off, sizes up cells on the paths within 0.03 ns
of a setup miss at the slow corner in the functional mode, and adds,
removes and moves no other cell. Hold at the fast corner may not fall by
more than 2 ps. The changed nets are routed again by the rounds' route
session, with its antenna rounds. Round 2 of the post-route stage had read
its own result worse than it started, with buffers, splits and hold repair
across the block, which is why this stage only sizes.

The stage (run pec_close, ``make postroute BUILD=build/pec`` from the
post-route stamp, 00:07 to 00:45, extraction at 4 jobs and 8 threads) read the extraction exactly as sign-off
had, and sized one cell up::

   [INFO FLW-9171] close before slow: setup -0.0019 ns, hold 0.2554 ns
   [INFO FLW-9171] close before fast: setup 3.1775 ns, hold 0.0534 ns
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO FLW-9171] close after slow: setup 0.0140 ns, hold 0.2554 ns
   [INFO FLW-9176] close: 1 instances resized, 2 nets to route

The resized cell is ``rebuffer51888`` (``sg13g2_buf_4`` before), on the
same path. The route session ended with 0 violations and 0 antenna nets.

Sign-off of the base
--------------------

The close stage's result passed (run pec_base, ``signoff run
signoff/pec.toml -D build=build/pec -D stage=postroute -j 4 --record``,
00:45 to 01:50 beside both ECO stages)::

   PASS  slack        39 of 39 items passed, 2685 s
   SIGNOFF PASS pec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Rounds' result (run pec_rounds)
     - Base (run pec_base)
   * - setup, slow, func
     - -0.0019 ns, 1 endpoint
     - +0.0138 ns, same path
   * - setup, slow, shift
     - +0.383 ns
     - +0.383 ns
   * - hold, fast, both modes
     - 0.053 ns
     - 0.053 ns
   * - IR drop, VDD and VSS
     - 0.153%, not read
     - 0.15% (1.84 mV), 0.13% (1.62 mV)
   * - cell area
     - 1,963,912 um2
     - 1,963,921 um2

The base's own checks ran on the same database and SPEF, with the commands
of ``make signoff`` one by one: scan shift (11,683 registers on 9 chains),
the floorplan check on ``postroute.odb`` and ``placed.odb``, the clock
check (``core_clk`` mean 3.008 ns, spread 0.831 ns, ``cfg_clk`` 0.190 ns
before it), the reserve check (1.139 ns interpolator, 1.126 ns updater)
and the clock window (run window_base)::

   path fast_1p32V_m40C func cfg_clk to core_clk hold slack 0.104 ns, regfile.committed_values[30]$_SDFF_PP0_/Q to core_config.k16[14]$_DFF_PN0_/D
   path fast_1p32V_m40C func core_clk to cfg_clk hold slack 0.264 ns, core_config.load_toggle$_SDFFE_PP0P_/Q to regfile.load_seen$_SDFF_PP0_/D
   window: cfg_clk from -0.104 to 0.264 ns behind core_clk, required -0.05 to 0.05
   WINDOW PASS

``make views`` on the base passed (run views_base), and its functional
readback read +0.014 ns, as sign-off did.

Revisions on the base
---------------------

Both ECO stages ran side by side on the base (run eco_s28, ``make
eco-clamp`` from 00:45 and ``make eco-rounding`` from 00:47, ``BUILD=build/pec
SIGNOFF_JOBS=4``, 8 threads each).

.. list-table::
   :header-rows: 1

   * - Figure
     - Rounding
     - Clamp
   * - patch session
     - 218 added, 0 base cells moved
     - 244 added, 0 base cells moved
   * - route
     - 0 violations, 0 antenna nets
     - 0 violations; 6 antenna nets, 7 diodes, then 0
   * - round 1 and 2 on sign-off's SPEF
     - +0.014 ns, nothing to repair
     - -0.095 and -0.097 ns, 2 cells sized
   * - counted against the base
     - 218 added, 17 removed, 0 moved
     - 245 added, 73 removed, 0 moved
   * - stage ended
     - 01:52
     - 02:34

The rounding's worst path is the base's own (``sb_select`` to
``window_tag[60]``). The clamp's worst path runs from
``product_digits[6]`` through 1.65 ns of new cells to
``handover_word[6]``::

   2    0.0135    0.2001    0.2002    9.1136 ^ _242020_/Y (sg13g2_nor2_1)
   1    0.0463    0.0999    0.2715    9.3851 ^ eco_clamp_tap21/X (sg13g2_buf_4)
   2    0.0263    0.1221    0.1468    9.5319 v eco_clamp_33/Y (sg13g2_nor2_2)
   6    0.0528    0.0564    0.1850    9.7169 v fanout52891/X (sg13g2_buf_8)
   1    0.0537    0.3595    0.3217   10.0386 ^ eco_clamp_71/Y (sg13g2_nor2_2)
   1    0.0098    0.2011    0.3122   10.3507 v eco_clamp_70/Y (sg13g2_nand3_1)
   1    0.0135    0.2479    0.1921   10.5428 ^ eco_clamp_69/Y (sg13g2_o21ai_1)
   1    0.0366    0.0574    0.2186   10.7614 ^ eco_clamp_launch15/X (sg13g2_buf_8)
                                     -0.0952   slack (VIOLATED)

The new cells lie on a diagonal from (1179, 729) to (896, 400) um, with
214 um of wire from ``eco_clamp_tap21`` to ``eco_clamp_33`` and 287 um
from ``eco_clamp_71`` to ``eco_clamp_70`` (54 fF on a ``nor2_2``). The
rounds' repair could size but not buffer these nets::

   [WARNING RSZ-0075] makeBufferedNet failed for driver eco_clamp_33/Y
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout52890/X' and net 'net52888' at grid (1047600, 586800): found route to 1 pins, expected 8

A trial session (run clamp_try) on the clamp's database and round 2's SPEF without the
incremental global router, to see whether buffering works from placement
alone, crashed in the resizer's route-based buffer tree
(``grt::GlobalRouter::getPinGridPositions`` from
``rsz::Resizer::makeBufferedNetGroute``). The buffer trees of a routed
database come from the global routes, and those of the new nets do not
reach all their pins.

Sign-off of the revisions
-------------------------

Both ran with ``-j 6 --record`` (``signoff run signoff/pec_NAME.toml -D
build=build/pec -D base=postroute``), followed by each revision's own
checks as ``make signoff-eco-NAME`` runs them.

The rounding passed (run pec_rounding_s28, 01:53 to 02:54)::

   PASS  frozen       6 of 6 items passed, 811 s
   PASS  slack        39 of 39 items passed, 1761 s
   SIGNOFF PASS pec_rounding: 30 passed; not applicable: rebuilt, levels, faults, record

Setup is +0.014 ns on the base's ``sb_select`` path, hold 0.053 ns at the
fast corner, shift +0.383 ns, and IR drop 0.15% on VDD. Scan shift, the
floorplan check and the clock check pass, and its clock window is the
base's (run window_rounding).

The clamp failed four classes (run pec_clamp_s28, 02:34 to 03:40)::

   FAIL  gatesim      16 of 24 items passed, 1268 s
         fail final/test=sticky,cases=clamp: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 7977: tile without last: write 1 to clear left STATUS at 00000400; ...
   FAIL  slack        38 of 39 items passed, 1359 s
         fail setup/func/slow_1p08V_125C: -0.097002 ns (at least 0), update_path.updater.product_digits[6]$_DFF_P_/Q to update_path.updater.handover_word[6]$_DFFE_PN0P_/D; 4 of 24051 endpoints miss, by 0.279 ns in all
   FAIL  equiv        5 of 6 items passed, 1370 s
         fail registers: 1 of 11688 registers' next states differ from the synthesised netlist: regfile.clear_request[2]
   FAIL  rtl          5 of 6 items passed, 2779 s
         fail registers: 195 of 11818 registers' next states differ from the RTL: regfile.clear_request[2], coarse.u_conv_array.cb0_wdata[0], ...
   SIGNOFF FAIL pec_clamp (not signed off): 26 passed; failed: gatesim, equiv, rtl, slack; not applicable: rebuilt, levels, faults, record

DRC, LVS, routing, antenna, frozen, electrical, clocks and IR drop (0.15%)
pass. The 8 failing netlist runs all stop where a write of 1 to clear
``CLAMP`` leaves STATUS bit 10 set; the 12 runs on the synthesised netlist
pass. In the clamp's synthesised netlist the new
``regfile.clear_request[2]`` takes ``(Q xor w) and not clear``, where w is
the STATUS write of bit 10, from an ``a21oi`` whose B input is an
``o21ai`` of Q, w and the clear term. ``scripts/eco_cones.py`` cut that
``o21ai`` at the base's clear term, because their simulated words were
equal: the STATUS write decode is 0 on every random word, so the ``o21ai``
read as the clear term alone. The patch then computes ``(Q or w) and not
clear``, which sets the request and never toggles it back. The rtl class
fails on 194 more registers, from ``coarse.u_conv_array.cb0_wdata`` on,
which were not looked at. The pending rows ``pec_clamp:equiv``,
``pec_clamp:gatesim``, ``pec_clamp:rtl`` and ``pec_clamp:slack`` were
written while the run was under way, and hold these figures. The clamp's
figures were taken out of ``runs/signoff.csv`` again, since a database
that fails is no reference for the record check.

Not run
-------

``make signoff`` has not run as one command from an empty build folder on
RTL 3144495. Its stages ran under make from an empty folder across two
sessions (pec_mend, pec_close, eco_s28), and the sign-off and check
commands of its recipe ran one by one, as above. The revisions' views and
the kit's extra DRC decks have not run on RTL 3144495.

Cone rule
---------

``scripts/eco_cones.py`` now takes no cut at a net whose revision cone
reads a register that only the revision has. On the real netlists the
clamp's patch then builds the ``o21ai`` of ``clear_request[2]`` (B input
from the base's ``_262362_``, 120 gates in place of 119), and the
rounding's patch is unchanged line for line. ``make eco-cones`` holds the
rule on a small case (``tests/cases/eco_cones_toggle_base.v`` and
``eco_cones_toggle.v``: a second toggle request behind a 20-bit write
decode), where the script before the rule cut the request's ``o21ai`` at
the first request's and fails both assertions. Neither revision has been
rebuilt with the rule.

Both ECO stages were started again at commit ac7060d (run eco_rule). The
rounding's route stage wrote ``eco_routed.odb`` byte for byte equal to the
database signed off in run pec_rounding_s28; its GDS differs only in the
header's date. The clamp's stage and the rounding's post-route rounds were
still running at landing, and the signed-off databases were kept in
``build/pec_s28_kept``.

The clamp's route stage at ac7060d (246 instances added, 120 gates in the
patch) ended with 0 violations and 0 antenna nets. Its routed database,
copied to a folder of its own with the stage's frozen table, passed
equivalence (run clamp_rule_equiv, ``signoff run signoff/pec_clamp.toml -D
build=build/clamp_rule -D base=postroute --only equiv``)::

   FAIL  equiv        6 of 7 items passed, 72 s
         fail pending/*: nothing fails under the pending row pec_clamp:equiv: remove the row

so the row ``pec_clamp:equiv`` was removed. The netlist runs, the rtl
class and the clamp's rounds and full sign-off have not run with the rule.
