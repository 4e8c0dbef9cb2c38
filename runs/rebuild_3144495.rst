Rebuild of RTL 3144495 from an empty build folder
=================================================

Stage: the flow from synthesis (run pec_mend), toward ``make signoff``.

The configuration reset fix changes the netlist, so the base and both
revisions are laid out again. ``make postroute BUILD=build/pec`` ran from an
empty build folder at 8 threads from 17:37, with the flow's settings of RTL
0ac3bcd unchanged. The synthesis netlist has 216,505 cells. The floorplan
stage removes 111,490 of them, all buffers (RSZ-0026), which leaves 105,013
cells with the two ties left out.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Setup in the flow's view
     - Route_8 (RTL 0ac3bcd)
   * - synthesis, floorplan
     - 17:42
     -
     -
   * - placement
     - 18:07
     - -0.24 ns, TNS -4.15 ns (detailed placement report)
     -
   * - clock tree
     - 18:21
     - -0.68 ns, TNS -99.38 ns, worst ``cb0.rdata[33]`` to a lane's
       ``pair_1_q[14]``
     - -0.430 ns on 284 endpoints
   * - repair after global routing
     - 18:55
     - -1.176 ns on 1,282 endpoints at its start, -0.267 ns at its end
       (0.05 ns margin, reserve held), 224 buffers, 630 sized
     - -1.864 ns on 1,438 endpoints, ending at -0.671 ns
   * - detailed route and antennas
     - 19:30
     - 0 violations after 30 min of detailed routing; 26 antenna nets, 0
       after the antenna round; global route 0 overflow at 24.2% use, and
       after both repairs
     - 0 violations (42 min), 0 antenna nets after two rounds
