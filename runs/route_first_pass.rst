Clock tree and global route of the retimed netlist (runs cts_1, route_1, route_2)
================================================================================

Stage: clock tree and global routing, from the placed database of run
``place_3`` (RTL of commit 2df0b7a), with the scripts of the clock tree and
global route trials, on 6 and then 8 threads.

The clock tree took 16 minutes. The root-buffer loop matched the two
clocks' mean register arrivals, and the repair that follows fixed hold
completely::

   [INFO FLW-9123] mean clock arrival core_clk 3.081 ns, cfg_clk 3.113 ns
   [INFO RSZ-0094] Found 1659 endpoints with setup violations.
   [INFO RSZ-0046] Found 945 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1234 hold buffers.
   final |  ... |  -0.334 | ... |  63 | sb0.rdata[62]$_DFF_P_/D

Setup after the tree, in the flow's view with the output stages held 1.0 ns
short, is -0.334 ns on 63 endpoints, the worst at the shot buffers' read
registers.

The first global route (``route_1``) reached zero overflow, but the repair
that the flow runs on the global route then buffered 229 nets, and the
incremental route after it stopped::

   [INFO RSZ-0034] Found 149 slew violations.
   [INFO RSZ-0036] Found 98 capacitance violations.
   [INFO RSZ-0038] Inserted 366 buffers in 229 nets.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The nets that gained buffers run round SB1, where the global route trial
already found the horizontal tracks short. The second run (``route_2``)
skips that repair (``SKIP_INCREMENTAL_REPAIR = 1``), routes with zero
overflow and repairs antennas (586 found, 669 diodes and 5 jumpers, then
none left). It took 24 minutes. The price is timing: with global-route
parasitics the flow reads

::

   wns max -4.88
   tns max -1123.51
   max slew violation count 324
   max_capacitance_check_slack -0.4957 (limit 0.064 pF)

The worst path runs from a convolution lane's carry register to the CB0
write data, through a ``nor2_1`` and an ``a221oi_1`` with 2 to 3 ns of
slew on nets that the global route stretched. The repair that was skipped
is the one that would size these drivers. Two fixes belong in the next
floorplan: a wider passage under SB1, so that the repair's incremental
route has room, and the convolution lanes nearer CB0 and CB1.

Detailed routing of ``route_2`` (8 threads) converged in six iterations,
then stopped in the flow's antenna repair after routing::

   [INFO DRT-0199]   Number of violations = 30690.
   [INFO DRT-0199]   Number of violations = 6865.
   [INFO DRT-0199]   Number of violations = 6364.
   [INFO DRT-0199]   Number of violations = 151.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 9.
   [ERROR DPL-0036] Detailed placement failed.
   Elapsed time: 52:36.28[h:]min:sec. ... Peak memory: 8205776KB.

The fillers are placed before detailed routing, so the diodes that the
repair inserted found no free site, and the stage wrote no database. The
post-route antenna repair is now skipped (``SKIP_ANTENNA_REPAIR_POST_DRT =
1``), and sign-off judges the antennas that remain. The next floorplan run
should take the fillers out around that repair instead. Detailed routing
was then run again from the same global route (``route_3``), on 14 threads
to save time, so it does not repeat exactly at the flow's 8.

``route_3`` followed the same iterations (30,690, 6,865, 6,364, 151, 13,
then 9 through the stubborn-tile rounds) in 37 minutes on 14 threads, peak
9.7 GB, and left::

   Viol/Layer      Metal2
   Metal Spacing        6
   Short                3
   [INFO ANT-0002] Found 48 net violations.

Nine Metal2 faults and 48 nets over the antenna ratio stay in the routed
database. Without the post-route antenna rounds, these nets are the ones
whose detailed routes came out longer than the 20% margin allowed for.
