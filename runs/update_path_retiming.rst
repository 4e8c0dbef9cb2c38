Update path retiming and placement repair (runs place_3, place_4)
=================================================================

Run ``place_2`` ended at -2.04 ns with four groups of failing paths: the
updater's table stage, the interpolator's pick stage, the shot queue fed
through the shot buffer select, and the accumulator's write-back data. We
read them in the placed database before changing anything::

   -2.036    53  update_path.updater.exposure[]  ->  update_path.updater.table_scale_sum[]
   -1.813    26  update_path.interpolator.pick_slot_right[]  ->  update_path.interpolator.row_top[][]
   -1.719   320  sequencer.engine_buffer  ->  update_path.interpolator.queue_word[][]
   -0.975   961  accumulator.deposit_slot[]  ->  accumulator.entry_data[]

The first three are structural. The table stage normalised the exposure,
read the seed table and built two carry-save trees in one cycle. The pick
stage selected the cells and weighted the rows. The queue took its select
from the sequencer's ``engine_buffer`` across the band, and every departure
shifted all 320 queue bits. The RTL changes (commits c31253d, 26bd3b9 and
2df0b7a) keep the path at 14 cycles: the interpolator's level stage, which
only copied the column sum, now does the column weighting, the pick stage
only selects and subtracts, the updater spreads the reciprocal over the
table, Newton, product and output stages, a local copy of the buffer
select sits beside the read registers, and the queue is a ring.

The fourth group, like most of what was left, was made of minimum-size
drivers on long nets. Nothing sized them before the clock tree, so the
placed figures judged synthesis's first guess. ``flow/place_repair.tcl`` now
runs a setup repair after the flow's electrical repair, before
legalisation. The flow's SDC also holds the two output stages 1.0 ns short
of the period, so that placement and repair keep the room for the two late
changes.

Both runs placed the RTL of commit 2df0b7a with the uncommitted flow edits
listed above, on 4 threads each. ``place_3`` used the flow's synthesis as
committed (ABC's delay script, ``ABC_AREA = 1``), ``place_4`` the area
script (``ABC_AREA = 0``), to see whether the smaller netlist holds timing.

::

   place_3 repair   [INFO RSZ-0094] Found 1047 endpoints with setup violations.
                    0*  ... -1.361 ...  accumulator.entry_data[907]
                    final ... -0.002 ...  accumulator.acc_fb00_wdata[31]
   place_4 repair   [INFO RSZ-0094] Found 1365 endpoints with setup violations.
                    0*  ... -1.664 ...  accumulator.entry_data[946]
                    final ... -0.632 ...  update_path.interpolator.level_16[14]

Timing after detailed placement, slow corner, placement parasitics, ideal
clocks, read by ``scripts/placed_timing.tcl`` in the functional mode as
sign-off reads it:

.. list-table::
   :header-rows: 1

   * - Figure
     - place_2
     - place_3 (delay script)
     - place_4 (area script)
   * - setup WNS
     - -2.036 ns
     - -0.116 ns
     - -1.093 ns
   * - setup TNS
     - -1,093.3 ns
     - -0.380 ns
     - -154.7 ns
   * - interpolator output stage slack (reserve 1.0 ns)
     - not read
     - 0.792 ns
     - -1.093 ns
   * - updater output stage slack (reserve 1.0 ns)
     - not read
     - 0.319 ns
     - -0.719 ns
   * - flow synthesis cells, buffers and ties aside
     - about 108,900
     - 104,725
     - 82,680
   * - design area, utilization
     - 2.807 mm2, 47.8%
     - 2.726 mm2, 46%
     - 2.747 mm2, 47%

The worst groups of ``place_3`` in the flow's view, where the two output
stages are held 1.0 ns short::

   -0.681    16  update_path.updater.product_digits[]  ->  update_path.updater.handover_word[]
   -0.495    16  update_path.updater.product_digits[]  ->  update_path.updater.upd_wd_wr_data[]
   -0.208     4  update_path.interpolator.column_fy[]  ->  update_path.interpolator.level_32[]
   -0.116     3  accumulator.g_slot[].bank[]  ->  accumulator.acc_fb00_wdata[]

We keep the delay script. The area script passes the size limit of 96,000
cells, but it misses placed setup by 1.09 ns, and the repair stalled on the
interpolator's output stage. With the delay script the flow synthesis has
104,725 cells by our count, above the size limit, and that miss stays open.

Legalisation cost the repaired design 0.68 ns on the updater's output stage
(-0.002 ns before detailed placement in the flow's view, -0.681 ns after).
The clock tree stage repairs timing again against the same constraints, so
we look at the reserve again after the tree. Placement took 34 minutes on 4
threads, 12 of them in the repair. Hold, the clock tree and routing were
not run on these databases.
