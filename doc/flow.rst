Physical implementation
=======================

``pec`` is built as one flat block in IHP SG13G2 with OpenROAD-flow-scripts
(ORFS), driven by the project's ``Makefile``. The block's own settings and
scripts live in ``flow/``: ORFS reads ``flow/config.mk`` and calls the Tcl
files there at the points where the plan needs more than the stock flow.
This page explains the floorplan, the power grid, the constraints and the
flow from synthesis to GDS, and how to build and test the block.

Floorplan
---------

Outline
~~~~~~~

The outline is 3:1 and sized for 46% utilization, counting standard cells
and macros over the core. The nine macros take 0.948 mm2:

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Area (mm2)
   * - SB0, SB1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 2 x 0.150
   * - FB00, FB01, FB10, FB11, CB0, CB1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 6 x 0.093
   * - WD
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 402.61 x 219.77
     - 0.088

With the planned 0.70 mm2 of standard cells, the core would need
(0.948 + 0.70) / 0.46 = 3.58 mm2, a die of about 3330 x 1110 um. The RTL
synthesizes to far more logic (see the run record on the first synthesis):
about 2.6 mm2 of cells and macros once the scan registers are in, which is
73% of that core. Until RTL freeze the outline follows the synthesized
area, so the die is now 4263.84 x 1421.28 um (3:1) and the core 4200.48 x
1398.60 um (5.875 mm2), centred, with its origin at (31.68, 11.34) on the
cell grid (0.48 um sites, 3.78 um rows). That puts the floorplan's 2.61 mm2
at 44% and leaves a few points for placement repair. The floorplan check
holds the die to 3:1 and the placed design to 46% within 3 points.

Macro placement
~~~~~~~~~~~~~~~

The macros are found by their master and their instance name, and placed
relative to the core edges, so the script follows a change of outline. The
kit's SRAMs have every signal pin on one long edge (the south edge in R0)
and their supply pins on Metal4, and they block Metal1 to Metal4.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
     - Pins face
   * - SB0
     - west edge, centred in height
     - R90
     - east, into the loader channel
   * - SB1
     - 300 um east of SB0
     - R270
     - west, into the loader channel
   * - WD
     - 60 um east of SB1, centred in height
     - R90
     - east, into the band
   * - FB00, FB01
     - north edge, centred between WD and CB0
     - R0
     - south, into the band
   * - FB10, FB11
     - south edge, under FB00 and FB01
     - MX
     - north, into the band
   * - CB0
     - north-east corner
     - R0
     - south, into the east end
   * - CB1
     - south-east corner, under CB0
     - MX
     - north, into the east end

In the present outline this gives the following picture, from west to east
(x in um from the core origin):

.. list-table::
   :header-rows: 1

   * - x
     - What is there
   * - 0 to 191
     - SB0, the AXI corner above it and the test corner below it
   * - 191 to 491
     - loader channel, shot link pins on the north and south edges
   * - 491 to 682
     - SB1
   * - 743 to 962
     - WD
   * - 1394 to 2983
     - fine strips on both edges, the band between them, and the clock notch
       in the middle
   * - 3416 to 4200
     - coarse strips on both edges, the convolution lanes between them

The band between the fine strips is 1159 um high and holds the
accumulator, the reducer, the interpolator and the updater. Each of them
reads all four fine banks, so the 256 read bits enter the band from both
sides along 1.57 mm. The fine strips have a 20 um gap between their
columns. The core clock enters the block through this gap, at the middle of
the north edge, and no cell is placed in it. The open areas between WD and
the fine strips and between the fine strips and the coarse strips take the
logic that does not fit the band, mostly the interpolator and the updater.

Channels and keep-outs
~~~~~~~~~~~~~~~~~~~~~~

The loader channel is 300 um wide. It holds the loader, the read registers
of both shot buffers and the output streamer, and it carries the two shot
links (134 pins) from the north and south edges as well as 128 read bits
out to the band. Its 625 vertical tracks on each of Metal2 and Metal4 leave
ample room for that. At 200 um, in the first outline, the global route ran
short of tracks over SB1 and in the channel (see the run record on the
outline growth), so the channel was widened with the outline.

The coarse banks lie flat on the north and south edges of the east end, in
one column, with their pins facing each other across the 1,120 um between
them. Until run signoff_1 they stood upright, facing each other across a
360 um convolution channel. The lanes (0.18 mm2 of cells) did not all fit
there, the placer split them on both sides of CB0, and their nets to the CB0
write data went round the macro (1,116 setup misses, worst -7.53 ns). Flat,
both banks are reached by the lanes, the reducer and the interpolator from
the same open area.

The shot buffers are centred in height, so that the nets between the loader
channel and the band pass SB1 both above and below it (about 300 um each).
At 100 um above the south edge, the passage below SB1 ran out of horizontal
tracks once the repair after global routing buffered those nets (GRT-0232,
run route_1).

After global placement every register that an SRAM output feeds is moved
next to its pin, just outside the keep-out. The placer had pulled some of
them towards their loads on the far side of the macro (SB1's read register
of bit 50 sat 300 um east of its pin, 670 fF on the macro output in run
signoff_1).

The cells that drive the SRAM inputs go the same way, two rows further
out: every register or address multiplexer whose output feeds one SRAM
input pin and nothing else. They had been 100 to 1,600 um from their pins,
and the last wire broke the slew limit (SB1 ``A_ADDR[8]`` at 1.442 ns in
run signoff_4). Now the long wire lies ahead of the driver, where repair
buffers it. Each SRAM's read clock gate moves to the centre of its read
registers, so that the gated tree starts among them.

Every macro has a hard placement blockage of 20 um in front of its pin edge
and of 5 um along its other edges, clipped to the core. The 20 um keep pin
escapes clear of cells on Metal2 and Metal3, and every macro output still
reaches its read register within 30 um. The 5 um leave room for the macro
grid's stripes at the macro edge.

Pins
~~~~

Pins are placed by name, evenly along their span of the edge and on the
routing tracks (Metal2 on the north and south edges, Metal3 on the west
edge). No pin is on the east edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span
   * - ``shot_in_*``
     - north
     - over the loader channel
   * - ``core_clk``
     - north
     - in the clock notch between the fine columns
   * - ``shot_out_*``
     - south
     - under the loader channel
   * - ``axil_*``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``
     - west
     - the corner above SB0
   * - ``scan_*``, ``test_mode``
     - west
     - the corner below SB0

A port that is not in this plan stops the floorplan step.

Power grid
----------

The block's supply pins are TopMetal2 straps, 4 um wide at a 75.6 um pitch.
Standard cells get Metal1 rails, which join vertical TopMetal1 stripes
(2.2 um wide, 75.6 um pitch) through via stacks. The TopMetal1 stripes join
the TopMetal2 straps. Horizontal Metal5 stripes, 2 um wide at a 75.6 um
pitch, join the TopMetal1 stripes. They lie halfway between two rails
(offset 20.79 um, 5.5 rows), since a stripe over a rail of either net
blocks that rail's via stack (runs/pdn_metal5_restored.rst). The 65 row
pieces under 25 um in the clock notch meet no TopMetal1 stripe, so they are
removed with their taps before the grid is built.

Each SRAM has its own grid over its area, since its Metal4 supply pins run
across the macro in the kit's orientation and across the rows once it is
turned upright. The periphery supply (``VDD!``) covers 38.8 um next to the
signal pins and the array supply (``VDDARRAY!``) the rest, with ``VSS!``
over the whole height. A stripe pitch of 20 um therefore crosses both
supply bands in every orientation.

.. list-table::
   :header-rows: 1

   * - Macros
     - Stripes
     - Connections
   * - FB00 to FB11, CB0, CB1 (R0, MX)
     - Metal5, horizontal, 2 um at 20 um
     - Metal4 to Metal5, Metal5 to TopMetal1
   * - SB0, SB1, WD (upright)
     - TopMetal1, vertical, 2.2 um at 20 um
     - Metal4 to TopMetal1 through Metal5, TopMetal1 to TopMetal2

``VDD!`` and ``VDDARRAY!`` both join ``VDD``. After the grid is built the
flow stops if any supply pin is on no net, and runs ``check_power_grid`` on
both nets.

Constraints
-----------

``flow/pec_func.sdc`` holds the functional mode and ``flow/pec_shift.sdc``
the scan shift mode. Both follow the specification's limits. Port budgets
count from the mean clock arrival at the registers
(``/opt/signoff/sdc.tcl``, ``at_mean_arrival``), so they stay right once
the clock tree is built.

.. list-table::
   :header-rows: 1

   * - Item
     - ``func``
     - ``shift``
   * - ``core_clk``
     - 8.333 ns
     - 40 ns
   * - ``cfg_clk``
     - generated from the ``core_clk`` port, divided by 2
     - 40 ns, a clock of its own
   * - uncertainty
     - 0.25 ns setup, 0.05 ns hold
     - as ``func``
   * - derates
     - 0.95 early, 1.05 late, cells and nets
     - as ``func``
   * - ``scan_en``, ``test_mode``
     - 0 by case analysis
     - 1 by case analysis
   * - ``shot_in_*``
     - 3.0 ns each way, 10 fF
     - 10 ns (25%), 20 fF
   * - ``shot_out_*``
     - 3.3 ns each way, 10 fF
     - 10 ns (25%), 20 fF
   * - ``axil_*``
     - 8.3 ns each way on ``cfg_clk``, 20 fF
     - 10 ns (25%) on ``cfg_clk``, 20 fF
   * - test ports
     - 25% of their clock's period, 20 fF
     - 10 ns (25%), 20 fF
   * - ``core_rst_n``, ``cfg_rst_n``
     - ``set_max_delay 8.0 -ignore_clock_latency``, no hold
     - as ``func``

Every input is driven by ``sg13g2_buf_4``. The reset pins are the only
exceptions, and the reason for each is written next to it. They also get an
input delay of zero, only so that the first stages of the synchronisers,
which sample a reset pin, count as timed endpoints.

The flow reads ``pec_func.sdc`` with ``PEC_FLOW`` set. That leaves
``scan_en`` and ``test_mode`` free, so that placement and repair also see
the shift paths into the scan inputs, and gives the two pins' own paths four
cycles of their capture clock. Those paths are static in the functional
mode and have about 30 ns in shift, where sign-off times them, and at the
core period the 11,000 loads of ``scan_en`` would otherwise be the worst
paths of the block.
After the clock tree is built, the flow reads the SDC again with
``clock_tree_built`` set and repairs timing against the port budgets that
then count from the real clock arrival (``flow/clock.tcl``).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Settings and scripts
   * - synthesis
     - Yosys with ``read_slang``, flattened, ABC mapping with the area script
       (``ABC_AREA``) against the slow corner's Liberty, no adder map
       (``-noabc``), ABC's buffers removed before placement. The SRAM views
       come from the kit's ``sg13g2_sram`` folder. ``flow/sdc_check.tcl``
       reads the SDC once more and stops on any object it names that the
       netlist lacks.
   * - floorplan
     - outline from ``DIE_AREA`` and ``CORE_AREA``; tracks and signal
       layers (``flow/setup.tcl``); scan flip-flops swapped in
       (``flow/scan.tcl``); macros, keep-outs and pins
       (``flow/floorplan.tcl``, run as ``IO_CONSTRAINTS`` at the end of the
       first floorplan step), which also stops on a macro that is off the
       grid, outside the core, overlapping or turned against its symmetry;
       the stock macro placer is skipped; power grid (``flow/pdn.tcl``,
       checked by ``flow/pdn_check.tcl``)
   * - placement
     - timing- and routability-driven global placement at a density of
       0.60, both corners loaded; scan chains stitched and unconstrained
       endpoints refused (``flow/place.tcl``); electrical repair, then a
       setup repair against placement parasitics (``flow/place_repair.tcl``);
       legalization without
       the detailed placement optimiser, which scatters cells off the site
       grid on this floorplan
   * - clock tree
     - SRAM clock pins taken off before the tree is built
       (``flow/macro_clocks.tcl``); tree with leaf clusters of 8 for IHP's
       fanout limit; SRAMs hung on the register tree, far clock pins and
       nets over the fanout limit buffered, the two clocks balanced, the SDC
       read again and timing repaired (``flow/clock.tcl``)
   * - routing
     - layer adjustments for global routing (``flow/route.tcl``); antenna
       repair with a margin (``flow/antenna.tcl``); filler cells without
       decap before detailed routing (``flow/fill.tcl``); the repair after
       global routing; detailed routing and up to two antenna rounds with
       the fillers out (``flow/antenna_route.tcl``)
   * - finishing
     - final report and GDS, without metal density fill
   * - repair after routing
     - slew, capacitance, fanout, setup and hold repaired on the routed
       database against sign-off's own extraction, in the functional and
       the shift mode, then the changed nets routed again, in two rounds
       (``flow/postroute_repair.tcl``, ``flow/postroute_route.tcl``, see
       Repair after routing)
   * - close
     - cells on the last setup misses sized up against sign-off's
       extraction of the rounds' result, and their nets routed again
       (``flow/postroute_close.tcl``)

All OpenROAD steps run with 8 threads (``NUM_CORES``) and see the slow and
the fast corner (``CORNERS``). Their wire and via parasitics come from
``flow/rc.tcl`` (``LAYER_PARASITICS_FILE``), one set for each corner, which
``scripts/fit_rc.py`` fits to sign-off's extraction of a routed block (run
record rc_calibration). Repair keeps slew and capacitance 20% inside the
Liberty limits (``SLEW_MARGIN``, ``CAP_MARGIN``). Signals route on Metal2 to Metal5, with
Metal1 for pin access. The routing tracks are on a 0.48 um column pitch and
a 0.42 um row pitch on every signal layer, so that they line up with the
sites and rows. Placement sees every signal layer derated by 30%, and
global routing uses its own adjustments (see Routing below).

Scan
~~~~

``scan_replace`` swaps every flip-flop for its scan twin right after the
floorplan, because it crashes once the power grid is in. After global
placement, ``flow/place.tcl`` links the registers into nine chains: eight
on ``core_clk`` of equal length, each over one eighth of the registers
sorted from west to east, and one on ``cfg_clk``. Within a chain the order
is a serpentine over 50 um bands, so the shift wires stay short. Chains
never mix clocks, and no chain ends on a register that a port drives (the
first stage of a reset synchroniser), since the scan-out port would load
the synchroniser. Each scan port gets its own buffer.

Clock tree
~~~~~~~~~~

``core_clk`` enters through the clock notch in the middle of the north
edge, and ``cfg_clk`` on the west edge among the AXI4-Lite pins. Each
clock gets its own tree from its port. IHP's Liberty sets a fanout limit
of 8 that sign-off applies to clock nets as well, so the tree builder
clusters at most 8 sinks under a leaf buffer, puts a buffer every 100 um
along the trunk and balances the branches behind the 38 clock gates against
the free ones. ``CTS_ARGS`` repeats every flag, because it replaces the
flow's own.

The tree builder would give the SRAMs a tree of their own, balanced only
roughly against the registers that read them. So ``flow/macro_clocks.tcl``
takes the ten SRAM clock pins off ``core_clk`` before the tree is built,
and ``flow/clock.tcl`` then gives each SRAM a copy of the leaf buffer of
its nearest free-running registers, driven from the same net. An SRAM is
thus clocked at the level of its registers (3.20 to 3.31 ns in the trial,
against a register mean of 3.16 ns at the slow corner).

``flow/clock.tcl`` also mends what the tree builder leaves. Register and
clock gate pins more than 400 um from their leaf buffer are grouped by
place, within 300 um of each other, and each group gets a buffer halfway
along its wire, which keeps the slew low without making the pins later.
In run route_6 one leaf of 2 mm fed the read clock gates of both FB10 and
CB1 from between them, and those read registers came 0.57 ns before their
SRAMs. A clock net with more than 8 loads is split into groups of 8, each
behind a buffer.

Data moves between ``core_clk`` and ``cfg_clk`` registers on every second
core edge, so both trees must reach their registers at the same time. The
script compares the mean arrival of the two clocks' registers at the slow
corner and adds ``sg13g2_buf_2`` stages at the root of the earlier tree
until they differ by less than half a stage. In the trial that took 8
stages (0.75 ns) on ``cfg_clk``. Only then is the SDC read again with
``clock_tree_built`` set, so that the port budgets count from the arrival
of the finished trees.

Sign-off holds the registers on port paths to 0.5 ns around their clock's
mean arrival. The AXI4-Lite handshake registers stand by the west pins, far
from the rest of ``cfg_clk``, and in run signoff_4 their leaf and its far
buffer made ``axil_bvalid`` 0.502 ns late. After the balancing, every port
register more than 0.2 ns off its clock's mean at the slow corner moves to
a leaf buffer of its own, one for each old leaf. That buffer is tried on
each tree net above the old leaf in turn, halfway to it, and stays on the
one that brings the group's mean arrival nearest the clock's. Timing is
then repaired, hold with a margin of 0.05 ns (``HOLD_SLACK_MARGIN``).

.. list-table::
   :header-rows: 1

   * - Trial figure, slow corner
     - ``core_clk``
     - ``cfg_clk``
   * - registers
     - 11,173
     - 326
   * - clock buffers
     - 2,593
     - 159
   * - insertion delay, min / mean / max
     - 2.88 / 3.16 / 3.37 ns
     - 3.05 / 3.21 / 3.50 ns
   * - hold buffers, hold WNS after repair
     - 1,237, +0.05 ns
     -

Routing
~~~~~~~

Signals route on Metal2 to Metal5 and reach the cell pins on Metal1.
Global routing keeps back part of each layer for the detailed router,
set in ``flow/route.tcl`` after placement so that the placer does not
inflate the cells for it:

.. list-table::
   :header-rows: 1

   * - Layer
     - Kept back
     - Because
   * - Metal2
     - 65%
     - most pin access under the cells
   * - Metal3
     - 40%
     - pin access, but the horizontal channels beside SB1 need the rest
   * - Metal4
     - 15%
     -
   * - Metal5
     - 5%
     - no pins, and the only layer over the SRAMs, where the macro grids'
       via stacks already take whole columns

With 50% on Metal3 and 15% on Metal5 the global route kept an overflow of
15 beside and over SB1 after 30 rounds. Antennas are repaired on the
global route against a ratio 20% below the limit (``flow/antenna.tcl``),
since every round after detailed routing costs another routing pass.
Filler cells (``sg13g2_fill_1``, ``sg13g2_fill_2``, no decap) are placed
before detailed routing (``flow/fill.tcl``), so the router sees their
rails.

The repair after global routing is our own (``flow/grt_repair.tcl``, with
``SKIP_INCREMENTAL_REPAIR`` set). It repairs slew and capacitance, then
setup and hold, as the stock flow does, but an incremental route that ends
congested no longer stops the run. Over the upright SB1 most gcells have
no horizontal capacity at all, so the new buffer nets of a repair can find
no way across, although the full route has found one around the macro's
ends (GRT-0116 in run route_7). A congested incremental route is therefore
followed by a full route with all its rounds, and only an overflow left
after that stops the stage. The repair here also leaves out the output
stages' 1.0 ns reserve. In run route_7 the estimate at this point read those
paths about 1 ns worse than the estimate after the tree, and the repair
spent half an hour on them without passing -0.742 ns. The reserve is held
after routing instead, against sign-off's extraction. The antenna rounds
after detailed routing take the fillers out first, since the diodes found
no site among them (DPL-0036, run ``route_2``), and put them back before
the router mends the changed nets. The finishing stage writes the final
database and the GDS, without metal density fill.

Repair after routing
~~~~~~~~~~~~~~~~~~~~

The flow times the block with its own wire estimates, which leave out the
via resistance that sign-off extracts (20 ohm a cut on Via1 to Via4). On
the routed block of runs route_4 and route_6 the flow reads -0.03 ns and
sign-off -0.676 ns of setup, with 60 slew and 16 capacitance misses, all on
long nets with many vias, and hold misses on scan data pins in both modes.
``make postroute`` repairs the routed block against sign-off's own
extraction. It works in the flow variant ``postroute`` and leaves
``postroute.odb`` and ``postroute.gds`` in the build folder, which sign-off
judges with ``-D stage=postroute``. The stage is keyed by the finishing
stage, its three scripts and ``flow/pec_shift.sdc``, which only it reads.
The first round's extraction is of the final database itself, so it is
kept in ``postroute_parasitics_1`` for as long as the finishing stage's key
stays the same. Rounds 1 and 2 keep their results (``postroute_r1.odb``,
``postroute_r2.odb``) under stamps of their own with the stage's key, so a
run that is stopped during the 2.5 hours of the rounds starts again at the
round that did not end.

A round starts with ``signoff run --only parasitics`` on ``postroute.odb``,
which is a copy of the final database in the first round. One OpenROAD
session can hold the constraints of one mode only, so three sessions of
``flow/postroute_repair.tcl`` follow, in the functional mode, the shift
mode and the functional mode again. Each reads the slow and fast SPEF
files, estimates from placement every net that an earlier session of the
round has changed, and reads the mode's SDC as sign-off does. The
functional sessions add the 1.0 ns reserve on the output stages again,
since sign-off's parasitics are the only ones that show what the late
changes will meet there. A session then repairs whatever is open in that mode,
legalizes the cells that it changed with every other cell locked, and adds
them and their nets to two lists. The incremental global route runs around
the session's edits, so that every new net has its guides. An overflow
it leaves is reported (FLW-9144) and left to the detailed router, whose
result sign-off's routing check judges. The route
session (``flow/postroute_route.tcl``) removes the wires of every changed
net and routes them again with the detailed router. Up to three antenna
rounds, the fillers, the final report and the GDS follow. A second
round extracts the result and repairs it once more where anything is still
open, because the first round timed its own changes on estimates. A round
that changes nothing leaves the database as it is.

The nets that a session changes are timed on the placement estimate, every
other net on the SPEF. With the flow's fitted wire RC that estimate reads
the data nets faster than sign-off: on route_8's routed block the 1,213
endpoints within 0.3 ns of failing gained 0.150 ns of setup slack in the
median when their data nets were estimated instead (``scripts/rc_bias.tcl``).
A repair on that mix keeps moves for the estimate's error alone. In the
first post-route round on route_8 the functional session read -0.458 ->
-0.414 ns, and the next functional session read the same database at
-0.329 ns before it had repaired anything, then ended at -0.406 ns. The
sessions therefore scale the signal wire RC by 1.05, at which the median
of those endpoints reads 0.017 ns worse than on the SPEF (quartiles 0.104
ns worse and 0.003 ns better).

The first functional session also sets the read clock branches of the
SRAMs against their SRAM (``flow/postroute_clock.tcl``). The read registers
of FB10, FB11 and CB1 hang behind their read clock gates on one leaf of
the gated core_clk tree, which is driven over about 2 mm from the tree's
second level. The repair after the tree put a wire-length buffer into that
wire (``max_length51159`` in run route_8) after the tree builder had
balanced the branch, so those registers were clocked 0.55 to 0.63 ns before
their SRAM and 0.59 ns before the port registers' mean. Where an SRAM is
clocked more than 0.4 ns after the mean of its read registers and all of
them hang behind one clock gate, ``sg13g2_buf_8`` clock buffers go into a
chain in front of that gate, one at a time on sign-off's SPEF, until the
gap is within 0.2 ns (at most eight). The resizer refuses to start while
nets edited outside it wait for new parasitics (EST-0104), so the session
then estimates every net again, reads the SPEF files again and estimates
the changed nets on top. The cause itself lies in the tree step (the
balance is struck before the wire-length buffer), and is left there until
the tree is built again.

The read branches of SB0 and SB1 have the opposite fault. They share one
leaf behind ten delay buffers, which the tree builder put in to balance the
gated tree against the register tree, so their read registers were clocked
about 0.1 ns after the registers they feed. The two trees part at the port,
so sign-off's 5% variation counts on both whole branches, and every path
that missed setup after round 2 of route_8 (242 endpoints, -0.435 ns in run
p12_round2) started at SB0's read registers. The same step therefore moves
a read clock gate up its branch, one buffer at a time, while its registers
launch a miss. Each move is kept only if their setup improves, the SRAM
stays within 0.3 ns of them, and the SRAM-to-register paths keep 0.2 ns.
The clock check allows 0.5 ns there. The bound was 0.4 ns at first, and
after routing SB0's gap read 0.530 ns on sign-off's SPEF against 0.328 ns
in the session (SB1 0.399 against 0.282 ns, run p13r1), because the moved
clock net is only estimated there. On round 2's database with its SPEF
(slow corner only), SB0's gate moved up four buffers and SB1's three, and
the block went from -0.435 ns (TNS -70.4 ns) to -0.279 ns (TNS -30.5 ns)
before any repair. The paths left then start at ``sb_select`` and the
interpolator's ``queue_count``.

Two useful-skew moves follow in the same sessions
(``flow/postroute_skew.tcl``). A register that launches one of the 200
worst misses has its clock pin moved from its leaf to the net above, up to
two levels, while every other input of that register keeps 0.3 ns and the
miss shrinks (``sb_select`` moved two levels, -0.279 -> -0.015 ns). A leaf
whose registers miss setup, while the paths they launch keep more than the
miss plus 0.15 ns, gets up to four ``sg13g2_buf_8`` in front of its
buffer, counted over all sessions. Until this session the leaf step passed
its registers' names from the database to the timer with escaped brackets
in a list, so no register of a bus was found and the leaves of the worst
endpoints were never taken (run skew_trial_p11). With both moves after the
read clock step, round 2's database read -0.193 ns (TNS -3.05 ns) before
repair, with 48 leaves later and two registers earlier. Hold on the moved
registers is left to the hold repair of the same session and of the shift
session. A launch register's move is kept only while its clock pin's slew
stays within 100 ps at the slow corner, since on build p15 the register
``column_fy[13]`` read 166.1 ps at the typical corner after two levels
(sign-off's bar is 150 ps, run p15r1).

Before those moves, each functional session of the first round puts the
two clocks' means back together. Data crosses between core_clk and cfg_clk
on every second core edge, and the clock check holds their mean arrivals
within 0.25 ns. The tree step had them within 0.1 ns in the flow's view,
but on sign-off's SPEF of build p15 cfg_clk's mean came 0.272 ns early.
While the means at the slow corner are more than half a buffer step apart
(0.085 ns), an ``sg13g2_buf_2`` goes in at the root of the earlier clock.
On route_8's final database one buffer at cfg_clk's root moved its mean by
0.175 ns and left the two 0.056 ns apart (build p16). A buffer at the
root is in front of the whole tree, so no path inside one clock changes.

The read clock step, both skew moves and the root buffers run in the first
round only (``PEC_POSTROUTE_ROUND``). A moved clock net is timed on its estimate until
the next extraction, and round 1 of build p15 read 0.044 ns of setup and
0.114 ns of hold better than sign-off did after the route. The second round
therefore repairs data paths against extracted clocks.

A closing round 3 follows for the base (``PEC_POSTROUTE_LAUNCH``). On
build p16, after round 2, every setup miss at sign-off started at
``sb_select`` (-0.159 ns on 29 endpoints, run p16), a single register
clocked at 3.283 ns, 0.33 ns after the interpolator's ``window_tag``
registers that it feeds. Round 1 had not moved it, because the SRAM read
paths were then the 200 worst. The round extracts round 2's result and
runs one functional session on that SPEF that repairs no setup:

- The clock pin of each register that launches a miss moves up its branch,
  up to three levels, while its inputs keep 0.3 ns of setup, its clock
  pin stays within 100 ps of slew and every path that it launches keeps
  0.1 ns of hold. ``sb_select`` moved three levels, and its paths went
  from -0.159 to +0.311 ns in the session.
- That left SB1's read registers to the same window registers at
  -0.063 ns. Those hang behind SB1's read clock gate, which no move may
  pass, so the leaves of the registers that read under 0.05 ns get
  ``sg13g2_buf_8`` in front of their leaf buffer, sized to leave them
  0.05 ns, while the paths that they launch keep 0.15 ns more than the
  shift. Leaves with a dummy load of the tree builder (``clkload*``,
  whose output drives nothing) count too, since the window registers'
  leaves each carry one.
- Hold is repaired to 0.1 ns, as in the other rounds.

The session read -0.159 -> +0.047 ns with eight leaves clocked later and
three hold buffers (build p17). The round's shift session then repairs
what the moves take from the scan paths, and the route session routes the
changed nets. A moved clock net is timed on its estimate until sign-off
extracts the result.

A net that still misses its capacitance or slew bar on the SPEF gets a
``sg13g2_buf_8`` halfway along its routed path to the farthest load, and
the loads beyond that point move to the buffer (``flow/postroute_split.tcl``).
The resizer sizes a net on a Steiner estimate, which runs straight across a
macro. The read register ``sb1.rdata[30]`` sits west of SB1 and drives a
gate east of it, the router went round the macro's south end (1,056 um to
the farthest load, 307.5 fF in run p12r1), and ``repair_design`` saw less
than half of that and left it. The buffer went in at (503.5, 254.2), beside
the macro's south-west corner.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Because
   * - slew and capacitance margin
     - 20%
     - as in the flow
   * - setup margin
     - 0.1 ns
     - changed nets are estimated, not extracted
   * - signal wire RC of the estimate
     - the flow's fitted values times 1.05
     - the fitted values read route_8's near-critical endpoints 0.150 ns
       faster than sign-off's SPEF in the median
   * - buffer removal
     - off
     - on route_8 the setup repair stopped with GRT-0703, which the
       global router raises when it merges two nets' routes
   * - hold margin
     - 0.1 ns, repaired wherever hold reads under it
     - on build p13 the sessions read a scan data pin at +0.046 ns and
       sign-off's SPEF of the routed result -0.028 ns (run p13r1); 0.05 ns
       and a repair only below 0 before
   * - cells kept out
     - ``sg13g2_buf_1`` and ``sg13g2_buf_2`` always, the delay cells
       except for hold
     - see below

Two earlier trials (runs eco_1 and eco_2, with one session in the
functional mode) show why the stage is built this way. Their repair had no
wire estimates at all for the nets it changed (EST-0027), so it took
``sg13g2_buf_1`` and ``sg13g2_buf_2`` fanout buffers on 176 and 202 fF of
routed wire for fast, and setup came out at -1.245 ns. With those two
sizes kept out, the resizer took delay cells (``sg13g2_dlygate4sd3_1``)
as fanout buffers instead, one of them on the core reset tree behind the
test-mode bypass. The reset paths of the shift mode have only 0.61 ns
(data pins) and 0.90 ns (recovery) to spare within their 8.0 ns bound, and
that cell alone takes 1.26 ns, so 169 recovery checks missed by up to
0.648 ns in the shift mode, which the functional session never timed (run
record on the repair after routing).

The stage keeps its result as ``rounds.odb``, and the close stage writes
the base, ``postroute.odb``, which ``make signoff`` judges (``stage =
"postroute"``). On RTL 3144495 the rounds ended 0.0019 ns short at
sign-off, on one path from ``sb_select`` through a one-size
``sg13g2_o21ai_1`` that drives 44 fF. A fourth round would have repaired
setup, slew and hold across the block again, and round 2 had read its own
result worse than it started. The close stage therefore extracts the
rounds' result, sizes up cells on the paths within 0.03 ns of a setup miss
(``repair_timing -sequence sizeup``, no new cell, the late-change reserve
held), stops if hold at the fast corner falls by more than 2 ps, and
routes the changed nets with the rounds' route session. On RTL 3144495 it
sized one buffer and read +0.014 ns (run pec_close). Its key is the
post-route stage's key and its two scripts.

Late changes
~~~~~~~~~~~~

The two late changes of the specification, the rounding in the
interpolator and the dose clamp, are ECOs on the routed base database.
The frozen RTL and scripts stay as they are, so ``make`` still rebuilds
the base. Each change is a patch in ``eco/``, which ``make eco-rtl``
applies to a copy of the sources in ``build/eco_rtl/NAME``. ``make
eco-rounding`` and ``make eco-clamp`` build a revision from that copy and
the base stage named by ``BASE_STAGE`` (``postroute`` by default, the
database that sign-off judges; ``final`` for trials on the finishing
stage). Each
revision is keyed by content like the other stages, and writes
``pec_NAME.odb`` and ``pec_NAME.gds`` to the build folder.

No tool computes a functional patch, so we make one from synthesis. The
patched copy goes through the flow's own synthesis (flow variant
``eco_NAME``), which gives ``pec_NAME_synth.v``. Register, clock-gate,
macro and port names match between that netlist and the base's
``synth.v``, but gate and net names do not, and ABC maps logic far from
the change differently. A structural comparison of the rounding netlist
found 5,320 changed register inputs, most of them in the accumulator,
which the patch does not touch. ``scripts/eco_cones.py`` therefore
simulates every net of both netlists on the same 32,768 random patterns,
drawn for each named source (a quarter of them dense and a quarter sparse,
so that long carries occur). A register input whose pattern differs from
the base's is changed. The patch is the revision's cone behind the
changed inputs, cut wherever a net has the pattern of a base net or of
its complement (then through an inverter). Nets with fewer than 64 ones or
zeros are never used as a cut, since their pattern says too little, and
neither are nets whose cone reads a register that only the revision has.
A rare term beside such a register hides it. In the clamp on RTL 3144495
the new ``CLAMP`` clear request, the register's output XOR the STATUS
write of bit 10, matched the base's clear term on every pattern, since the
write decode was 0 on all of them, and the patch lost the XOR (run
pec_clamp_s28). The cut points are probable matches only, and the
revision's ``equiv`` check proves the result.

Yosys merges equivalent flops and keeps one name of each group, and the
two syntheses need not keep the same one. In the clamp revision the base's
``table_seed[12]`` is called ``table_base[20]``, so with a fresh pattern
for that name everything behind it (the updater's Newton registers) read
as changed. Flops that only one netlist has are therefore paired by
function before the comparison. They start in one class for each cell
type, and each class is split by the patterns of its members' inputs until
nothing splits. A class with flops on both sides counts as one source
under its base name. ``make eco-cones`` holds this on two small cases in
``tests/cases`` (a renamed merged flop and counter, and the same with one
flop changed and one new), and on a third, where a new toggle request
behind a 20-bit write decode must keep its own ``o21ai``.

``flow/eco_patch.tcl`` applies the patch to a copy of the base database:

#. It removes the fillers and starts the incremental global route.
#. It creates the new cells and nets, and moves each changed register
   input to its new net. Each new cell is placed at once, at the core's
   corner, because the incremental router follows every connection and
   crashes on a pin without a place.
#. It removes every base cell that is left without loads, together with
   any antenna diodes on its net, and works back through their inputs.
#. It places each new cell at the mean of the cells it connects to, in six
   rounds. Base cells that a new cell drives are left out of that mean, so
   a gate stays beside its inputs.
#. A new flop moves beside the new gate that drives its data pin, so that
   the long wire, if any, is on its output, which has the whole cycle and a
   net of new cells that the repair can buffer (``clamp_event``).
#. A new gate with more than 8 loads (the fanout limit), all of them new
   cells, is cloned: one copy for each group of at most 8 loads (4 for the
   kit's one-size ``sg13g2_nand3_1`` and ``sg13g2_nand4_1``), each at the
   middle of its group, when every input net of the gate has a new driver
   and room for the copies. Before commit 04cebbf the resizer buffered the
   clamp select as a chain of three buffers (0.37 ns), and split the
   one-size select into an ``and3_2`` and inverters behind repair buffers.
#. Where the inputs have no room, a ``sg13g2_nand3_1`` or
   ``sg13g2_nand4_1`` with more than 8 loads becomes an ``sg13g2_and3_2``
   or ``sg13g2_and4_2`` that drives one ``sg13g2_inv_4`` for each group of
   at most 8 loads, placed at the middle of its group.
#. A base net that gains new loads more than 100 um from its driver gets a
   new ``sg13g2_buf_4`` beside that driver, and the new loads move behind
   it. The base net stays held in the repair below, since it has base
   loads, but the buffer's own net is open to it. Without this, the clamp
   revision on route_6 hung its new clear logic on an address decode of
   the register file (a ``sg13g2_nor4_2``), which then drove 309 fF at
   4.0 ns slew, and a cfg_clk clock-gate enable missed setup by 1.832 ns.
   A base net that the new loads take over 8 loads in all gets the same
   buffer, and where the base net already has 8 loads, the buffer also
   takes over the base loads of most setup slack that are needed to bring
   it back to 8.
#. The cloning step runs once more, because a tap has given a new gate
   that read a base net a new driver. In the clamp on the base of RTL
   3144495 the select ``eco_clamp_33`` (14 loads) sat behind
   ``eco_clamp_tap21`` and was left to the repair, which hung a
   ``sg13g2_buf_8`` and a ``sg13g2_buf_16`` in series behind it.
#. A base pin that a new gate drives from more than 100 um away moves
   behind a new ``sg13g2_buf_8`` (a launch buffer) beside that gate, which
   drives the long wire. The net into the base pin stays held in the
   repair, and the resizer buffers a net with one load only for slew or
   capacitance, never for delay, so without this a weak gate would drive the
   whole distance (see the run record, run eco_repair_h20). When the new
   gate that drives the gate's worst input comes in one size only, the
   gate and its launch buffer move beside that driver first, so that the
   buffer, not the weak driver, drives the long wire (the clamp's mux
   ``eco_clamp_56`` stood 256 um from its ``sg13g2_nand3b_1``).
#. A new flop takes the clock net and reset net of the nearest base flop
   whose pin traces back to the same root and whose clock leaf, scan enable
   and reset net each drive fewer than 8 sinks. It joins the scan chain just ahead of that flop, so
   the clock tree gets no new cell and every register stays on a chain.
#. Every base cell is locked, and ``detailed_placement`` legalizes the new
   cells alone.
#. Base buffers that only add delay on the new paths are taken out. The
   base's own repairs left such buffers, and on the base of RTL b75f571 ten
   ``sg13g2_buf_1`` in series, each the only load of the one before and all
   within a few microns, took 1.04 ns ahead of the rounding's tap. A base
   buffer on a path through new cells within 0.3 ns of failing goes when
   its loads (at most four) lie within 30 um of the driver that feeds it,
   and those loads move to that driver's net. Along a chain each buffer is
   judged against the driver that is left, so a last buffer that drives a
   long wire stays.
#. Base gates on the paths through new cells within 0.3 ns of failing are
   opened to sizing: the gates of the worst paths to each endpoint and of
   the worst path through each new-cell input that a base cell drives.
   Their nets stay held, so the repair can size them but not buffer or
   reconnect them. A resized base cell may move when the new cells are
   legalized, since it can overlap its neighbours. Base antenna diodes are
   taken off nets whose other loads are all new, which would otherwise be
   held, and the route repairs antennas again.
#. The new cells are repaired in the functional mode, timed as sign-off
   reads it, on placement parasitics. Every other base cell is dont_touch,
   and so is every net that has a base cell among its loads, since the
   resizer stops (RSZ-3006) when a buffer would take a dont_touch load. So
   only new cells and those base gates are sized and only the new cells'
   own nets buffered, and the new cells are legalized again. Setup repair can string buffers of its own in series,
   each the only load of the one before, so every such chain is cut back
   to its first buffer and the setup repair runs once more, sizing only.
   The nets changed so far are globally routed before the cut, since the
   incremental router stopped with GRT-0703 on a six-buffer chain.
   The setup repair never buffers a net with one load, so a new gate at
   its largest size, or of a kind that the kit has in one size, keeps a
   long wire to a single load. Each such net that is longer than 100 um
   and lies within 0.1 ns of failing gets a ``sg13g2_buf_8`` beside its
   driver, and the repair sizes once more. In the clamp on the base of RTL
   3144495 ``eco_clamp_71`` (``sg13g2_nor2_2``) drove 287 um and 54 fF to
   ``eco_clamp_70`` alone, 0.64 ns with the slow slew it left there, on the
   path that missed by 0.061 ns. A base gate opened to sizing whose only
   load is now a far new cell gets the same buffer.
   The step stops when more than 300 instances are added, moved or resized.
#. The nets of new cells, of resized or moved base cells and the nets that
   lost a pin lose their wires, the incremental global route ends, and the
   fillers go back in.

``flow/eco_route.tcl`` then runs the detailed router, the flow's own
antenna rounds (``flow/antenna_route.tcl``) and writes the routed database,
which is kept as ``eco_routed.odb`` in the variant's results. Ahead of the
antenna rounds, ``flow/antenna_names.tcl`` fills each gap in the base's
``ANTENNA_<n>`` numbering with a placeholder for one call of
``repair_antennas`` with no iterations, and removes the placeholders. The
tool sets its diode counter once a session to the lowest free number and
counts on without looking, so a gap gave the third new diode an existing
name and the session crashed (signal 11 in ``RepairAntennas::setDiodeLoc``,
the clamp on the base of RTL 3144495). The route sessions of the
revisions' rounds do the same through ``flow/eco_postroute_route.tcl``. The GDS comes
from the flow's own ``do-gds``. The shift mode is timed between the patch
and the route in a session of its own (``flow/eco_shift.tcl``), because its
SDC cannot be read after the functional one in one OpenROAD session (the
port-budget script refuses to replace an input delay with a reference
pin). It reports setup and hold at both corners (FLW-9193) and stops the
stage when shift hold through the new cells is below
``PEC_ECO_SHIFT_HOLD_MARGIN`` (0 unless set).

New gates within 0.5 ns of failing after the first placement are placed
again with the driver of their worst input and their worst new load counted
four times, so that a gate is not drawn away from its critical path by its
other pins. A new flop joins the scan chain through a buffer of its own,
so that the base flop's scan pin does not hold the new Q net out of the
repair, and a new flop on a reset tree takes a neighbour on the same reset
root (runs/late_change_eco.rst, run eco_timing_h20).

The routed revision is then repaired against its own extraction, in the
two rounds of the base's post-route stage (``postroute_round`` in the
``Makefile``, flow variant ``eco_NAME``). Each round extracts
``pec_NAME.odb`` with ``signoff run signoff/pec_NAME.toml --only
parasitics`` and runs the three sessions of ``flow/postroute_repair.tcl``
and the route session, as described under Repair after routing. The
sessions are started with ``PEC_POSTROUTE_REVISION=1``, which leaves out
the late-change reserve and the read clock and useful-skew moves, so the
clock tree stays as in the base. This part has a stamp of its own, keyed by
the route's stamp, the post-route scripts and
``flow/eco_repair_bounds.tcl``, so a change to the repair starts again from
``eco_routed.odb`` without a new route.

The repair is bounded to the revision's own cells. Each session sources
``flow/eco_repair_bounds.tcl`` (``PEC_REVISION_REPAIR_TCL``) just before
it repairs. The file lists the instance names of the base database once a
revision (``eco_base_instances.txt`` in the variant's results), and every
cell whose name is not on that list belongs to the revision: the patch's
cells, its repair buffers, and whatever an earlier session added. Every
base cell is set dont_touch, and so is every net other than the nets of
revision cells that have no base cell or port among their loads, as in the
patch session. The exception, as in the patch session, are base gates on
paths through revision cells within 0.3 ns of failing, which may be
resized with their nets held. They are cut, worst paths first, to the
instance budget that is left less 40 for the session's own buffers, so
that the stage cannot end over 300. So the resizer sizes and buffers the
revision's logic and sizes the base gates that feed it, and the base's own
misses stay as the base left them. They show up in the
session's figures but cannot be repaired there, and they stay on the
base's pending list. Setup repair runs without pin swaps and gate clones,
which reconnect inputs and stopped on a held net (ODB-0373). The holds are
taken off before the session writes its database, since the next session's
route splits run ahead of the file. Those splits are the one step that
still works on the whole block, on drivers that miss capacitance or slew
on the extraction. On a post-route base they find nothing of the base's
own. In the earlier trial on a final base without the bound, round 1 alone
took 884 and 939 cells, most of them for the base's own misses (run
eco_repair_h20). With the bound, the same session on the same clamp
revision changed 18 instances. On the post-route base the rounding
revision's two rounds resized 2 of its own cells, the stage counted 201
added and 0 moved cells, and sign-off's slack and electrical checks read
only the base's own misses (run eco_bound_h60).

The same rule for long one-load nets runs in each session of the rounds,
after the bound is set, since a round's repair cannot buffer them either.
On the clamp's routed database of RTL 3144495 (run clamp_study) round 1's
functional session went from -0.061 to -0.063 ns without it and to
-0.020 ns with two such buffers, and the next session read -0.031 ns. With
the second cloning step and the wire buffers in the patch session as well,
that session's estimate through the new cells was +0.016 ns, against
-0.075 ns before. The clamp built with both changes on that base (run
clamp_trial) read +0.006 ns at sign-off, with 250 cells added, 73 removed
and 0 moved.

``flow/eco_count.tcl`` then compares the result with the base database
cell by cell, fillers and diodes aside as in sign-off's frozen check. Every
added, removed, moved and resized cell is listed in ``eco_changes.txt``,
and the stage fails when more than 300 cells are added, moved or resized
(FLW-9199). A resized base cell counts as a moved one, in sign-off's goal
too.

Each revision has its own sign-off configuration,
``signoff/pec_rounding.toml`` and ``signoff/pec_clamp.toml``, with the same
limits as the base. Its design description, ``pec_NAME.json`` in the build
folder, is the copy's ``design.json`` with its paths taken from the project's
root and the revision's bench run (``+test=NAME``) added. ``files.synth``
is the revision's netlist, so ``equiv`` proves the layout against the
patched RTL as synthesized, and ``rtl`` against the patched RTL itself.
The ``[frozen]`` table holds the pins, the pin order, the outline, the
clock tree and the placement to the base database. Its exceptions are the
new flops (the clock tree gains sinks), the removed base cells and the base
cells that the patch session or the repair moved, and ``make`` writes them
by name to ``pec_NAME_frozen.toml``, from the patch's own list after the
route and from ``eco_changes.txt`` after the repair. A base cell resized in
place is no change of placement to the frozen check, which fails on an
exception that matches no change, so it is not listed. A goal holds the
added, moved and resized cells to 300.
``make signoff-eco-rounding`` and ``make signoff-eco-clamp`` run that
sign-off and the scan shift check on the revision. The run record
``runs/late_change_eco.rst`` gives the first results.

Checks
------

The flow stops on a constraint that matches nothing (after synthesis), on
an illegal macro (floorplan), on a supply pin that is on no net (power
grid) and on an unconstrained endpoint (after global placement).
``scripts/check_floorplan.tcl`` then holds the placed design and the flow
settings to this plan:

* the outline is 3:1 and the utilization is 46% within 3 points,
* every macro is in its place and orientation, on the manufacturing grid,
  fixed, with no cell in its 20 um pin keep-out,
* the macros that face each other do so, and the fine banks stand in
  columns,
* every port is on its edge and on Metal2 to Metal5, and the supply pins
  are on TopMetal2,
* signals route no higher than Metal5, in the settings and the database,
* every register is a scan register, on ``scan_en``, in one of the nine
  chains, on that chain's clock.

Its bad-input case, ``tests/cases/floorplan_swapped.tcl``, moves a shot
link pin to the south edge, turns FB00 to face north, lets the database
route up to TopMetal1 and draws one signal wire there, and the check must
fail on each. The utilization target counts the placed netlist. On a
routed database the check reads the clock trees, hold buffers and diodes
as well, so it reports more (49.0% on route_4) and fails there.

Status
------

Run route_4 rebuilt the block from an empty build folder at commit ee5ec18
(RTL of commit 2df0b7a) and took it to GDS in about 85 minutes on 8
threads. Run route_6 rebuilt it again from the same commit on another
machine, with the same global route and sign-off figures. Placement and
clock figures are at the slow corner. The routed figures are those of
sign-off (runs signoff_2 and signoff_4). Run signoff_4 is the first full
sign-off to finish: SIGNOFF OPEN, with the DRC of the kit's main rules
clean and size, slack, electrical and clocks open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - utilization, placed (cells and macros over the core)
     - 46.2%
   * - setup WNS and TNS after placement, placement parasitics
     - -0.181 ns, -3.855 ns
   * - output stage slack after placement, interpolator and updater (1.0 ns
       reserve)
     - 0.495 ns, 0.198 ns
   * - clock insertion, core_clk and cfg_clk mean, after the tree
     - 3.316 ns and 3.378 ns, spread 0.533 and 0.471 ns
   * - global-route overflow
     - 0
   * - detailed-route violations, antenna nets
     - 0, 0
   * - routed setup, slow corner (sign-off)
     - -0.676 ns, 158 of 24,129 endpoints
   * - routed hold, fast corner (sign-off)
     - -0.055 ns, 42 endpoints
   * - slew and capacitance misses, slow corner (sign-off)
     - 60 and 16 pins

What is still open is listed in ``signoff/pending`` and in the run record
``runs/routed_signoff.rst``.

Build and test
--------------

The tools are expected on the machine: Yosys, OpenROAD with ORFS at
``$FLOW_HOME``, the IHP kit at ``$PDK_ROOT``, Verilator and the ``signoff``
command. Every build goes to ``build/``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make synth``
     - synthesis, ``build/pec/synth.v``
   * - ``make floorplan``
     - floorplan, scan swap and power grid, ``build/pec/floorplan.odb``
   * - ``make place``
     - placement and scan chains, ``build/pec/placed.odb``
   * - ``make cts``
     - clock trees and timing repair, ``build/pec/cts.odb``
   * - ``make route``
     - global and detailed routing, antennas and fillers,
       ``build/pec/routed.odb``
   * - ``make finish``
     - final database and GDS, ``build/pec/final.odb`` and
       ``build/pec/final.gds`` (``make final`` is the same)
   * - ``make postroute``
     - the repair after routing (``build/pec/rounds.odb``) and the close
       stage, ``build/pec/postroute.odb`` and ``build/pec/postroute.gds``
   * - ``make signoff``
     - the flow to GDS and both revisions, then on each of the three
       databases the full sign-off and its own checks (scan shift,
       floorplan, clock tree, clock window, and on the base the reserve,
       reset-state and schedule checks); each of the three parts
       (``signoff-part-base``, ``signoff-part-rounding``,
       ``signoff-part-clamp``) records its exit status, so ``make -j 2``
       runs them side by side and one failing part stops no other
   * - ``make ci-place``
     - global placement and legalization without the repair,
       ``build/pec/ci_placed.odb``
   * - ``make early``
     - ``signoff run --early`` on the CI placement
   * - ``make check-floorplan``
     - the floorplan check on the CI placement, and its bad-input case,
       which must fail
   * - ``make ci``
     - side by side in five jobs: the bench through ``signoff`` (lock,
       design, bench, coverage and mutants), the Python tests,
       ``eco-cones``, ``xcheck``, ``schedule-listed``, and ``ci-place``
       with ``early``, ``check-floorplan`` and ``scan-shift`` on its
       database

Each stage is keyed by a hash of the files that it reads and of the stage
before it, so ``make`` repeats a stage only when one of them has changed in
content. ``.ci/run`` is the CI entry point. It checks for the tools, adds
GNU time and pytest if they are missing, and runs ``make ci``.
