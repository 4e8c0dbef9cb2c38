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
