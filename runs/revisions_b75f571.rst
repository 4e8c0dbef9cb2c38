Both revisions on the base of RTL b75f571
=========================================

Runs pec_rounding_s30, pec_clamp_s30, signoff_s30 and clamp_wire_trial
missed sign-off on setup. Runs trial_s31, round_trial_s31, pec_rounding_s31
and pec_clamp_s31 then signed both revisions off (last section).

The revisions' parts of ``make -j 2 signoff BUILD=build/pec SIGNOFF_JOBS=4
SIGNOFF_RECORD=--record`` (commit 161a220, started at 13:26) built both
ECO stages on the base of run pec_base_s30 and signed each off. The patch
sessions, the ECO routes and both post-route rounds of each revision ran at
8 threads, and each sign-off at 4 jobs. The make ended at 17:12 with
every part's exit status 1: the base's for the listed miss of the schedule
check alone, and each revision's for its sign-off's slack (run
signoff_s30).

.. list-table::
   :header-rows: 1

   * - Step
     - rounding (run pec_rounding_s30)
     - clamp (run pec_clamp_s30)
   * - patch session, setup through new cells on estimates
     - -0.914 ns before the repair, -0.291 ns after; 201 cells added
     - -1.515 ns before the repair, -0.239 ns after; 225 cells added, 10
       long one-load nets buffered
   * - ECO route
     - 0 violations, 0 antenna nets
     - 0 violations, 0 antenna nets
   * - round 1, sign-off's extraction
     - -0.364 ns; the bounded repair changed nothing
     - -0.319 ns; -0.260 ns on estimates after 18 instances
   * - round 2, sign-off's extraction
     - -0.364 ns; nothing changed
     - -0.261 ns; -0.263 ns on estimates
   * - cells against the base
     - 205 added, 3 removed, 0 moved, 0 resized
     - 230 added, 65 removed, 0 moved, 0 resized
   * - sign-off
     - SIGNOFF FAIL: slack -0.367 ns (9 of 24,046 endpoints, TNS
       -1.859 ns), 29 checks pass, among them equiv, frozen, bench 16 of
       16, gatesim 24 of 24, LVS, DRC and IR (0.17%)
     - SIGNOFF FAIL: slack -0.261 ns (22 of 24,056 endpoints, TNS
       -2.699 ns), 29 checks pass, among them equiv, frozen, bench 16 of
       16, gatesim 24 of 24, LVS, DRC and IR (0.17%)
   * - own checks
     - scan shift, floorplan, clock trees and clock window (-0.213 to
       +0.187 ns) pass
     - scan shift, floorplan, clock trees and clock window (-0.214 to
       +0.190 ns) pass

On RTL 3144495 the rounding passed at +0.014 ns, on the base's own path
(run pec_rounding_s28), and the clamp, rebuilt there with the ECO flow of
82c5bab, at +0.006 ns (run clamp_trial). On this base both miss.

Rounding
--------

The worst path runs from ``update_path.interpolator.column_fy[13]``
through the base's interpolation to the base gate ``_298640_``, whose
output the patch taps, and through six new gates to ``level_32[14]``::

   2   13.0942  0.2079  0.2493   9.4803 ^ _298640_/X (sg13g2_xor2_1)
   2   16.8566  0.1258  0.1735   9.6537 v eco_rounding_75/Y (sg13g2_nand2_2)
   2   16.7599  0.1348  0.1846   9.8383 ^ eco_rounding_74/Y (sg13g2_nor2_2)
   2   18.3129  0.1261  0.1564   9.9947 v eco_rounding_73/Y (sg13g2_nand2_2)
   3   20.3202  0.3469  0.3311  10.3258 ^ eco_rounding_69/Y (sg13g2_nor4_2)
   1   15.4129  0.2723  0.3741  10.6999 v eco_rounding_100/Y (sg13g2_nand3_1)
   1   24.6356  0.3636  0.4305  11.1304 ^ eco_rounding_99/Y (sg13g2_xnor2_1)

The new gates take 1.65 ns, where the base held 1.147 ns of reserve at the
interpolator's output stage (run pec_base_s30), so the reserve, the
synthesised delay of the change plus 0.3 ns (0.97 ns), is short of the
change as laid out. Each of the six gates is at its largest size or comes
in one size (the kit has nand2, nor2 and nor4 in sizes 1 and 2, nand3 and
xnor2 in size 1 alone), so the bounded repair, which only sizes and buffers
the revision's cells, found no move. Ahead of the tap the base path holds ten ``sg13g2_buf_1`` in
series, ``rebuffer50651`` to ``rebuffer50660``, each the single load of the
one before, 1.04 ns in all (8.195 to 9.231 ns). They are in the base from
the clock tree stage's repair on (``cts.odb``; not in ``placed.odb``). The
base's post-route stage strips no such chain, and the ECO holds every base
cell, so neither could take it out.

Clamp
-----

The worst path runs from ``update_path.updater.product_digits[6]`` through
the base's dose sum to the tap ``eco_clamp_tap25`` at 9.144 ns, and through
the clamp's compare and select to ``handover_word[14]`` at 11.041 ns: 1.90
ns of new cells, where the base held 1.057 ns of reserve at the updater.
``eco_clamp_34`` (``sg13g2_and4_2``, the largest and4) takes 0.45 ns, and
the select that it drives reaches 22 loads through three drive buffers.
At the start of round 1 the worst path ran through ``eco_clamp_38``
(``sg13g2_nor3_2``, the largest nor3), whose one far load lay 297 um away
(57 fF at 0.59 ns of slew, 0.51 ns), and the and4 behind it took 0.61 ns.

Run clamp_wire_trial tried the patch session alone, in a worktree, with the
wire buffers of flow/eco_patch.tcl extended from one-load nets to the far
loads (over 100 um) of any largest-size or one-size new gate within 0.1 ns
of failing. It buffered 13 nets, ``eco_clamp_38`` among them, and moved the
estimate from -0.239 ns to -0.234 ns, since the worst path then ran
through ``eco_clamp_tap1`` (a ``sg13g2_buf_8`` driving 77 fF) and
``eco_clamp_34`` (0.46 ns). The gain was too small to land, and the trial
was not routed.

What was open after the s30 runs
--------------------------------

Both revisions needed about 0.5 ns (rounding) and 0.85 ns (clamp) more than
the reserve that the base held at their output stages. The reserve rule
counts the synthesised delay of each change plus 0.3 ns, and the changes
as placed and routed took 1.65 and 1.90 ns. Not yet tried then: a larger reserve
in the base's post-route stage (a new layout of the base), taking the base's
buffer chains out of the paths that a revision taps (base cells removed, which
the frozen check lists as exceptions), and a clamp whose compare is formed
from fewer levels after the tap.

Base buffers out, base gates sized
----------------------------------

Runs trial_s31, round_trial_s31, pec_rounding_s31 and pec_clamp_s31.

Both misses lay mostly ahead of the taps, in base cells that the ECO held.
The rounding's worst path carried ten ``sg13g2_buf_1`` in series, each
within a few microns of the next, and the next worst carried single
``sg13g2_buf_1`` cells with one or two nearby loads at 0.16 to 0.21 ns
each. The clamp's paths ran through small base drivers: ``place45857`` and
``place45856`` (``sg13g2_buf_1`` at fanouts 6 and 4, 0.31 and 0.26 ns), and,
once those were sized in a first trial, ``_243379_`` (``sg13g2_nor2_1``),
whose only load after the patch was the new mux ``eco_clamp_55``, at 98 fF
and 1.02 ns. Commit af21141 lets the ECO change such base cells, in the
patch session and in the rounds:

- a base buffer on a path through new cells within 0.3 ns of failing is
  removed when its loads (at most four) lie within 30 um of the driver
  that feeds it;
- base gates on those paths may be resized, with their nets held, and may
  move when the new cells are legalised;
- base diodes come off nets whose other loads are all new, and a sizable
  base driver's long one-load net gets a wire buffer;
- the rounds size base gates too, cut to the instance budget that is left
  less 40, and resized base cells count against the 300-instance budget.

The patch-session trials ran in a worktree on the ECO inputs of the s30
runs (run trial_s31, setup through new cells on placement estimates):

.. list-table::
   :header-rows: 1

   * - Step of the trials
     - rounding
     - clamp
   * - patch session of the s30 runs
     - -0.291 ns
     - -0.239 ns
   * - base gates on the worst path to each endpoint open to sizing (the
       chain search of this trial read each path backwards and found none)
     - -0.273 ns
     - -0.185 ns, 4 base gates resized
   * - ten paths to each endpoint, chains of base buffers removed (14
       buffers in the rounding), wire buffers for sizable base drivers
     - -0.038 ns
     - -0.175 ns
   * - also the worst path through each new-cell input that a base cell
       drives
     - -0.038 ns
     - +0.106 ns, 29 base cells resized or moved
   * - single base buffers removed as well (20 buffers in the rounding,
       none in reach in the clamp)
     - +0.065 ns
     - +0.106 ns

The diode step found no base diode to take off in either revision.

The first trial of the per-input paths crashed (signal 11 and 6 in the
timer), because the path ends of one ``find_timing_paths`` were kept and
read after the next search had freed them; each search's ends are now read
at once. One functional session of round 1 with the new bounds on the s30
clamp database (run round_trial_s31) took it from -0.261 to -0.147 ns on
sign-off's extraction with two base gates resized, and cut the gates open
to sizing from 275 to 30 by the budget.

The revisions were then built at af21141 (``make -j 2 signoff-part-clamp
signoff-part-rounding BUILD=build/pec SIGNOFF_JOBS=4
SIGNOFF_RECORD=--record``, 8 threads, 18:15 to 19:20 for both ECO stages):

.. list-table::
   :header-rows: 1

   * - Step
     - rounding (run pec_rounding_s31)
     - clamp (run pec_clamp_s31)
   * - patch session, setup through new cells on estimates
     - -0.366 ns before the repair, +0.065 ns after; 20 base buffers
       removed, 200 cells added
     - -1.515 ns before the repair, +0.106 ns after; 229 cells added, 29
       base cells resized or moved, 12 long one-load nets buffered
   * - ECO route
     - 0 violations, 0 antenna nets
     - 0 violations, 0 antenna nets
   * - round 1, sign-off's extraction
     - -0.125 ns; +0.025 ns on estimates after 34 instances
     - +0.011 ns; +0.018 ns after 4 instances
   * - round 2, sign-off's extraction
     - +0.044 ns (the base's own path); nothing changed
     - +0.023 ns; nothing changed
   * - cells against the base
     - 207 added, 23 removed, 3 moved, 7 resized
     - 231 added, 65 removed, 22 moved, 29 resized
   * - sign-off, first pass (commit af21141)
     - SIGNOFF FAIL: frozen and slack
     - SIGNOFF FAIL: frozen and slack
   * - sign-off (commit 0e55fdc)
     - SIGNOFF PASS, 30 checks: setup +0.044 ns (the base's own path from ``sb1.rdata[49]`` to ``window_tag[18]``; the rounding's own worst, ``column_fy[13]`` to ``level_fine[15]``, +0.055 ns), hold 0.077 ns, shift +0.234 ns, IR 0.17%, 217 instances against the budget
     - SIGNOFF PASS, 30 checks: setup +0.023 ns (the base's own path from ``sb1.rdata[49]`` to ``window_tag[18]``; the clamp's own worst, ``product_digits[2]`` to ``handover_word[14]``, +0.025 ns), hold 0.060 ns, shift +0.213 ns, IR 0.17%, 282 instances against the budget
   * - own checks
     - scan shift, floorplan, clock trees and clock window (-0.213 to +0.187 ns) pass
     - scan shift, floorplan, clock trees and clock window (-0.213 to +0.189 ns) pass

The first pass failed on two items alone, in both revisions. Slack passed,
so the pending rows of the s30 misses failed as rows under which nothing
fails. Frozen failed on the exceptions for base cells resized in place (4
in the rounding, 7 in the clamp), which its placement item does not count
as changes::

   FAIL  frozen       5 of 6 items passed, 424 s
           fail listed: 4 frozen.except names that match no change: _211380_, _224582_, place46949, place46960

Commit 0e55fdc lists moved cells only, as before af21141, and takes the
two rows off the pending list. The budget goal still counts resized cells.

In the second pass (``make -j 2 signoff-part-clamp signoff-part-rounding``
at 0e55fdc, 20:03) the rounding's sign-off was killed by the kernel's
out-of-memory handler after 870 s, while two more sign-off runs of the
frozen check alone (started by hand to try the new lists early) ran beside
both full runs. The frozen-only runs passed (26 and 87 exceptions) and the
clamp's full run went on. The rounding's part was run again on its own
(``make signoff-part-rounding``, 20:51 to 21:55)::

   SIGNOFF PASS pec_clamp: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pec_rounding: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup path of both revisions is now the base's own, at 0.044 ns
on the rounding, as on the base, and 0.023 ns on the clamp, where the
rerouted nets near the updater cost the base's ``window_tag[18]`` path
0.021 ns. By the goal's count the clamp uses 282 of its 300 instances
(231 added, 22 moved, 29 resized, a cell that was both counted twice), so
a later change to it has little room.

Not run on these databases: the kit's extra DRC rules.

