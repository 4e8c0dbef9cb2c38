Detailed route: first pass on the trial placement
=================================================

Stage: detailed routing, started from run ``global_route_2`` (zero
overflow, no repair after global routing). Netlist: the trial placement of
the RTL at commit d686915, before the update-path retiming. The router ran
with 7 threads, so that one was left for other work.

Before the router, 769,657 filler cells (``sg13g2_fill_1``,
``sg13g2_fill_2``) were placed in 12 s. Pin access took 8 min, as in each
global route. The first iteration then left:

::

   [INFO DRT-0199]   Number of violations = 34140.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0   9160      0    738      0    232      0    149
   Recheck            220      0   5660      0   4038      0   2760      0   2147
   Short                0    260   5313    121   2619      8    218      7    471
   [INFO DRT-0267] cpu time = 02:22:43, elapsed time = 00:21:11, memory = 7488.57 (MB), peak = 7745.04 (MB)

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Elapsed
   * - 0
     - 34,140
     - 21 min
   * - 1
     - 7,523 (4,270 Metal2 spacing, 2,544 Metal2 shorts)
     - 19 min, peak 8.1 GB
   * - 2
     - stopped in its first minutes
     -

Wire length after the first iteration is 8.16 m (Metal2 1.85 m, Metal3
3.07 m, Metal4 1.76 m, Metal5 1.48 m), with 936,907 vias. Most violations
are Metal2 spacing and shorts, where the global route's 65% reserve is
meant to leave room. We stopped the run in its second iteration, because the retimed netlist
(run ``place_3``) was ready to route and needed the cores. Never run on
this trial: the later iterations, the antenna check after detailed routing,
the GDS and any sign-off group.
