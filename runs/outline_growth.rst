Placement: grown 3:1 outline and wider channels
===============================================

Stage: detailed placement. Netlist: the RTL as at commit d686915.

The trial placement (``trial_place_1``) put the RTL into the planned
3330 x 1110 um outline at 78% utilization. Its global route, after 10
rip-up rounds, was 6,508 tracks short, almost all of it over SB1 and the
loader channel and over CB0. The outline had been grown to a core of 4200.48 x 1398.60 um,
which is 3:1, but the die around it (4220.64 x 1421.28 um) was 2.97:1, and
the floorplan check holds the die to 3:1.

This run takes a die of exactly 3:1, 4237.92 x 1412.64 um, with the core
on the cell grid at 4217.76 x 1391.04 um (5.867 mm2). Since the congestion
sat at the two channels, the loader channel is widened from 200 to 300 um
and the convolution channel from 280 to 360 um.

::

   Design area 2806817 um^2 48% utilization.
   Total          3964853       1041157           26.26%             7 /  4 / 145
   FLOORPLAN PASS

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Utilization
     - Setup WNS, TNS (ns)
     - Hold WNS (ns)
     - Overflow
   * - ``trial_place_1``
     - 3310.08 x 1084.86
     - 78%
     - -1.778, -664.8
     - -0.683
     - 6,508
   * - ``place_2``
     - 4217.76 x 1391.04
     - 47.8%
     - -2.036, -1093.3
     - -0.664
     - 145

Timing is at the slow corner with placement parasitics and ideal clocks,
hold before any repair. The remaining overflow is a column over SB1, where
the loader channel's nets cross the macro on Metal5. Setup got worse in the
larger outline, and the worst endpoints are now the updater's reciprocal
table (``update_path.updater.table_scale_sum``, -2.04 ns) followed by the
interpolator's shot queue. Both are paths of the RTL that need another
pipeline stage or a narrower select, since placement already puts their
cells together.

The committed outline took the same core size a little differently: a die
of 4263.84 x 1421.28 um, exactly 3:1, around the 4200.48 x 1398.60 um core,
centred. This run has not been repeated in it. The two changes of this run
were made together, so this run does not tell how much of
the gain comes from the channels and how much from the lower utilization.
Not run: clock tree, routing, sign-off timing.
