Power grid: Metal5 stripes between the rails
============================================

Stage: floorplan, power grid, in a scratch work folder. Netlist: the trial
placement's floorplan (commit d686915 with the flow, before the update-path
retiming), die 4237.92 x 1412.64 um. The committed ``flow/pdn.tcl`` is
unchanged; the grid below ran from a copy of it.

The plan puts horizontal Metal5 stripes over the core, which the first grid
lost to PDN-0179 (see the run record on the rail channels). Two more trials
showed why. ``pdngen`` takes a stripe's offset to its centre line, and it
places the second net of a pair half a pitch after the first. Rails lie on
every 3.78 um row boundary, VSS on even boundaries counted from the core's
lower edge and VDD on odd ones. At an offset of 18.9 um (five rows) and a
pitch of 75.6 um, the VDD stripe lay on a VDD rail and the VSS stripe, ten
rows further, on another VDD rail. A stripe on a rail of the other net
blocks that rail's via stack to TopMetal1. One of the same net blocks it as
well, since no connection is defined between Metal1 and Metal5.

::

   [WARNING PDN-0178] Remaining channel (3751.2000, 362.6600) - (4106.4000, 378.2200) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

With the stripes centred between two rails (offset 20.79 um, 5.5 rows),
every stripe clears both neighbouring rails by 0.67 um, and the rails' via
stacks are untouched. Only the 65 short row pieces in the clock notch
between the fine columns were then left. They are 15.4 um long, sit under a
placement blockage and meet no TopMetal1 stripe:

::

   [WARNING PDN-0178] Remaining channel (2293.4400, 11.1200) - (2308.8000, 136.3000) on Metal1 for nets: VSS, VDD
   [WARNING PDN-0178] Remaining channel (2293.4400, 1273.6400) - (2308.8000, 1402.6000) on Metal1 for nets: VSS, VDD

Removing every row shorter than 25 um before the grid is built cleared them,
and the grid was complete:

::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The change to the grid script is two additions: the row clean-up ahead of
the core grid, and

::

   add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 75.6 -offset 20.79
   add_pdn_connect -grid core -layers {Metal5 TopMetal1}

.. list-table::
   :header-rows: 1

   * - Core grid
     - Unjoined rail channels
     - Result
   * - TopMetal1 only (committed)
     - 0
     - connected
   * - Metal5 at 18.9 um (first grid, development netlist)
     - 80
     - PDN-0179
   * - Metal5 at 19.79 um, over a rail's edge
     - 95
     - PDN-0179
   * - Metal5 on the rails, VSS stripe 9 rows after VDD
     - 98
     - PDN-0179
   * - Metal5 between the rails, offset 20.79 um
     - 2 (clock notch)
     - PDN-0179
   * - as above, rows under 25 um removed
     - 0
     - connected, 43 Metal5 stripes over the core

The Metal5 stripes take about 3% of that layer's tracks. Not run: placement,
routing and IR drop on the new grid, which need the floorplan to be built
again. The TopMetal1 pairs tried in the notch itself missed it, which is why
the rows were removed instead.
