First sign-off of the routed block (run signoff_1)
==================================================

The routed block of run ``route_3`` (RTL of commit 2df0b7a) was judged
with ``signoff run signoff/pec.toml -D build=build/p5``. A full run did not
fit in the session, so it ran as four parts side by side, each with its own
``--out``: layout and timing (placement, macros, grid, routing, antenna,
power, ir, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, goals), drawn (drc, lvs), logic (size, equiv, rtl,
structure, crossings, frozen, levels, rebuilt, faults) and gatesim. The
bench, coverage and mutants ran in CI on the same RTL. The scan shift
simulation also ran on the final database and passed.

What had finished when the session ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures and cause
   * - size
     - fail (pending)
     - 104,720 cells against 96,000
   * - equiv
     - pass
     - final netlist equal to the synthesised one, with scan_en at 0
   * - rtl
     - pass
     - 6 of 6, final netlist against the RTL
   * - crossings
     - pass
     - 4 of 4
   * - placement
     - pass
     - 3 of 3
   * - levels, faults, frozen, rebuilt
     - not applicable
     - no hardened level, fault, frozen item or rebuilt view is listed
   * - structure
     - fail, then pass
     - 18 constant AXI4-Lite outputs and 22 unread inputs, all bits that
       the register map leaves unused; listed under ``[[allow]]``, 7 of 7
   * - grid
     - pass
     - 7 of 7, every SRAM on its macro grid
   * - antenna
     - fail (pending)
     - 48 nets, worst ratio 479.9 on Metal4 (limit 200)
   * - slack
     - fail (pending), 31 of 39
     - func setup -7.53 ns at the slow corner, 1,116 of 24,129 endpoints,
       worst from a convolution lane's carry register to the CB0 write
       data (typical -0.89 ns); hold -0.44 ns at the fast corner on 195
       endpoints in both modes, shot registers of the updater
   * - electrical
     - fail (pending), 7 of 19
     - at the slow corner 470 pins over the slew limit and 166 over the
       capacitance limit, worst at SB1 (``A_DOUT[50]`` 670.7 fF against 64)
   * - gatesim
     - pass
     - 22 of 22, synthesised and final netlists
   * - parasitics, corners, macros, power
     - pass
     - 3 of 3, 12 of 12, 15 of 15, 4 of 4

Not finished when the session ended, so not known: drc, lvs, routing,
ir, clocks, sdc, constrained, exceptions and goals. The ``record`` check
needs a full run and was not made.

The setup and slew misses come from the skipped repair after global
routing (run ``route_1``) and the detours round SB1. The hold misses come
from routing after the last hold repair, which was made with placement
parasitics after the clock tree. The next floorplan widens the passage
under SB1, so that the repair after global routing can run again, and
takes the fillers out around the post-route antenna rounds.
