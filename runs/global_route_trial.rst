Global route: layer adjustments beside and over SB1
===================================================

Stage: global routing. Netlist: the trial placement of the RTL at commit
d686915, before the update-path retiming, with the clock trees of the
clock tree trial. Both runs used 7 threads.

The first run left Metal2 35% and Metal3 half of their tracks, and kept
15% back on Metal4 and Metal5. After 30 rip-up rounds 15 tracks were still
short, all horizontal and all at SB1 (picture: ``global_route_congestion.png``,
orange):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          446495        221757           49.67%             0 /  0 /  0
   Metal3          785220        388513           49.48%             1 /  0 /  2
   Metal4         1102967        268275           24.32%             0 /  1 /  3
   Metal5         1346564        267296           19.85%             1 /  0 / 10
   Total          3681246       1145841           31.13%             2 /  1 / 15
   [ERROR GRT-0116] Global routing finished with congestion.

Eight of the 14 short cells lie over SB1 in the columns of its macro grid
(``capacity:0 usage:1``): there the via stacks from the SRAM's Metal4 pins
to the TopMetal1 stripes leave no Metal5 track free within the cell, and
Metal5 is the only layer a net can use to cross the macro. The other six
lie at the mouth of the 100 um passage between SB1 and the south edge, just
west of SB1's pin keep-out, where the nets from the loader channel to the
band and the corrected-link pins meet (``capacity:20 usage:21``). Both are
short of horizontal tracks, while the vertical layers ran at 50% and 24%.

The second run gives the horizontal layers more: Metal3 keeps 40% back in
place of 50%, and Metal5, which reaches no pin, 5% in place of 15%. Metal2
and Metal4 stay as they were. The overflow fell to zero in the last rounds:

::

   Metal2          446495        233513           52.30%             0 /  0 /  0
   Metal3          952212        430473           45.21%             0 /  0 /  0
   Metal4         1102967        249865           22.65%             0 /  0 /  0
   Metal5         1540132        208425           13.53%             0 /  0 /  0
   Total          4041806       1122276           27.77%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:09:47

.. list-table::
   :header-rows: 1

   * - Run
     - Metal2 / 3 / 4 / 5 kept back
     - Overflow after round 20 and 30
     - Wire length
   * - ``global_route_1``
     - 65 / 50 / 15 / 15%
     - 58, 15
     - 10.75 m
   * - ``global_route_2``
     - 65 / 40 / 15 / 5%
     - 21, 0
     - 10.58 m

Pin access took 8.5 min before each route, and the route itself 10 min.

The second run then stopped in the flow's repair after global routing.
``repair_design`` inserted 339 buffers against 121 slew and 118
capacitance misses, but ``repair_timing``, on the 2,924 setup misses of the
trial netlist, crashed the pin-access step of its incremental route:

::

   Signal 11 received
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
    4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)
    8# drt::FlexPA::genInstRowPattern(std::vector<drt::frInst*, ...>&)
   Command terminated by signal 11

The zero overflow came at a price. The last rounds moved nets out of the
corridors round SB1 on long detours, and the flow's report at global route
read a setup WNS of -7.80 ns (-1.13 ns after the tree), 331 slew and 132
capacitance misses, and SB1's own outputs driving up to 0.56 pF against
their limit of 0.064 pF:

::

   sb1.macro/A_DOUT[46]                    0.06    0.56   -0.49 (VIOLATED)
   sb1.macro/A_DIN[43]                     0.60    5.66   -5.07 (VIOLATED)

So the cause is the floorplan at SB1, not the adjustments. Its pins face
the loader channel, which also carries both shot links and the 128 read
bits to the band, and the only ways east are over SB1 on Metal5 or through
the 100 um passages above and below it. More room there, a wider passage
under SB1 first of all, is for the next floorplan.

The route to GDS was continued with ``SKIP_INCREMENTAL_REPAIR=1`` on the
command line, so the slew and capacitance misses above stay in that
database. Not checked: whether the crash recurs once setup is near zero.
