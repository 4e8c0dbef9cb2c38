Clamp revision: why the bounded repair cannot close it
======================================================

Run clamp_study, on the clamp's routed database of RTL 3144495 (the
``eco_routed.odb`` of run eco_rule, commit ac7060d) with sign-off's
extraction of it, and on copies of the patch session's input. Every
session ran at 3 threads in a folder of its own, and no result of it was
routed or signed off.

Round 1's functional session read -0.061 ns before its repair and
-0.063 ns after, with one buffer and two cells sized. The worst path runs
from ``update_path.updater.product_digits[6]`` through base logic to
``_242020_`` at (1179, 730) and then through the clamp's cells to
``handover_word[6]`` at (931, 200), 778 um away. The new cells' wire
follows that line, so there is no large detour to take out.

The repair had no move on most of the path. Four of its seven new cells
cannot be sized up: ``eco_clamp_33`` and ``eco_clamp_71`` are already
``sg13g2_nor2_2``, and ``eco_clamp_70`` (``nand3_1``) and ``eco_clamp_69``
(``o21ai_1``) come in one size. Sizing by hand gained 0.02 ns at most
(``eco_clamp_tap21`` as ``buf_8``). Setup repair in the installed OpenROAD
returns from its buffer move when the driver has one load, and load
splitting needs several, while cloning and pin swaps are off in a revision.
Five of the seven nets on the path have one load. The largest cost is
``eco_clamp_71`` driving 287 um and 54 fF to ``eco_clamp_70`` alone::

   1   53.7022    0.3595    0.3217   10.0404 ^ eco_clamp_71/Y (sg13g2_nor2_2)
   1    9.7883    0.2011    0.3122   10.3525 v eco_clamp_70/Y (sg13g2_nand3_1)

The other misses (``handover_word[12]``, ``[4]`` and ``[13]``, -0.045 to
-0.012 ns) share a slow first stage: ``eco_clamp_tap21``, ``eco_clamp_33``
with 14 loads, and a ``buf_8`` and a ``buf_16`` that the repair hung behind
it, 0.72 ns before the first gate of each bit. The patch session's clone
step had passed ``eco_clamp_33`` over, because its input was still the
base net ``_163107_`` then, and the tap that gives it a new driver comes
later.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Slow setup, before and after
     - Cells
   * - round 1, as built
     - none
     - -0.061 to -0.063 ns (TNS -0.173 to -0.140 ns)
     - 1 buffer, 2 sized
   * - T1
     - a ``buf_8`` beside the driver of each one-load open net over 100 um
       within 0.1 ns of failing, in ``flow/eco_repair_bounds.tcl``
     - -0.061 to -0.020 ns; the next session -0.036 to -0.031 ns
     - 2 wire buffers, 3 repair buffers, 4 sized
   * - P1
     - the clone step again after the taps, in the patch session
     - -0.101 ns through the new cells (as built -0.075 ns), worst path
       now into ``clamp_event`` through one-load nets
     - 242 added, ``eco_clamp_33`` in 2 copies
   * - P2
     - P1 and the wire buffers after the patch session's setup repair
     - +0.016 ns through the new cells, on placement estimates
     - 246 added, 0 base cells moved

No session crashed, and hold at the fast corner stayed at 0.053 ns in T1.
The shift session, the cell count against the base and the frozen check
did not run on these four trials. The flow now carries T1 and P2
together, and run clamp_trial below built and signed off the clamp with
both.

Trial on the old base
---------------------

Run clamp_trial built the clamp again on the base of RTL 3144495 with the
flow as of commit 82c5bab (both changes, and the rounds' rule limited to
revision drivers after the first attempt stopped with RSZ-3003 on
``_163480_``, an open net with a held base driver), at 6 threads, from a
worktree of the commit that built that base. It is not a delivered
database.

.. list-table::
   :header-rows: 1

   * - Step
     - Slow setup
     - Cells
   * - patch session (estimates)
     - +0.016 ns through the new cells
     - 4 wire buffers, ``eco_clamp_33`` in 2 copies
   * - round 1, on sign-off's extraction of the routed revision
     - -0.012 ns, then +0.007 ns
     - 3 buffers, 5 sized
   * - round 2, on sign-off's extraction of round 1
     - +0.006 ns, no repair
     - none
   * - sign-off (``signoff run signoff/pec_clamp.toml -j 4``)
     - +0.006 ns, hold 0.053 ns
     - 250 added, 73 removed, 0 moved

Sign-off passed 26 checks, among them equivalence, the bench's 16 items,
frozen, LVS, DRC, antenna, routing, electrical, clocks, mutants and IR.
The gate-level, RTL and slack checks failed only because nothing failed
under their pending rows any more, and the record check because the clamp
has no row in ``runs/signoff.csv``. The pending rows ``pec_clamp:gatesim``,
``pec_clamp:rtl`` and ``pec_clamp:slack`` were removed. The +0.006 ns is
thin, and the clamp on the base of RTL b75f571 has its own placement.
