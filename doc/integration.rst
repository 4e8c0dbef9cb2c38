Integration notes
=================

``pec`` is one flat hard block with nine SRAMs. Its die is 4,263.84 x
1,421.28 um (3:1, 6.06 mm2) until the outline is frozen at RTL freeze. It takes shot words
from the pattern decompressor at its north edge and hands corrected shot
words to the deflection sequencer at its south edge. Kernel weights,
backscatter ratio, target and pass count are set through an AXI4-Lite port
at its west edge. This page lists what the chip has to provide around it.
The function, the register map and the behaviour at the ports are in the
specification and the interface description.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - ``func``
     - ``shift``
   * - ``core_clk``
     - 120 MHz (8.333 ns)
     - 25 MHz (40 ns) from the tester
   * - ``cfg_clk``
     - 60 MHz, ``core_clk`` divided by two
     - 25 MHz (40 ns) from the tester, in phase with ``core_clk``

The divider is outside the block. The two clocks must reach the block pins
with their rising edges aligned, because the block times the paths between
the domains as single-clock paths with the edges aligned at the pins (its
constraints declare ``cfg_clk`` as a clock generated from ``core_clk``,
divided by two). Any offset that the chip leaves between the two pins
comes out of the block's 50 ps hold uncertainty and 250 ps setup
uncertainty on those paths. In test mode the divider must be bypassed, so
that the tester drives both pins at 40 ns.

Resets
------

Both resets are active low and asynchronous. Each may be asserted alone or
with the other, at any time and in either order, and each must be held low
for at least 16 ``core_clk`` cycles (8 ``cfg_clk`` cycles) while both
clocks run, since part of the clearing is synchronous. Each domain leaves
reset two of its own cycles after its pin rises, and no port takes a
transfer before then. Inside the block each reset pin's paths are bounded
by a maximum delay of no more than 8.0 ns. In ``test_mode`` the reset pins
bypass the synchronisers and act directly.

A core reset drops every tile that has not fully left the block, so the
decompressor's and the sequencer's link logic should be reset with it. A
configuration reset drops an AXI transfer in flight, so the AXI bridge
should be reset with it. After either reset the core runs with the default
configuration unless software commits a new one.

Software
--------

Software writes the registers it needs, then writes 1 to ``CTRL.COMMIT``.
The new set takes effect at the next tile start, and ``CTRL.COMMIT`` reads
1 until it has. A second commit before that is refused with SLVERR, so
software polls ``CTRL`` before committing again. Sticky errors in
``STATUS`` are cleared by writing 1 to them.

Shot links
----------

The block takes a tile's shots at up to one a cycle and, on a tile's last
pass, sends the corrected shots at up to one a cycle. A tile of 512 shots
takes about 4,709 cycles when the shots come in writing order, which is 13
Mshot/s against the 10 Mshot/s that one column consumes. This rate needs
the receiver to take the burst of each tile's last pass at up to one shot
a cycle. The block holds 16 corrected words in its skid buffer, and beyond
that a slower receiver holds the engine. For example, a receiver that takes
one shot every 12 cycles stretches a tile to more than 10,000 cycles. A
receiver slower than one shot a cycle needs a buffer of its own for the
burst. The sender must offer the next tile within the current tile's time
to keep the engine busy.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside the block, each way
     - Driver and load assumed
   * - shot link (``shot_in_*``)
     - ``core_clk``
     - 3.0 ns
     - ``sg13g2_buf_4``, 10 fF
   * - corrected link (``shot_out_*``)
     - ``core_clk``
     - 3.3 ns
     - ``sg13g2_buf_4``, 10 fF
   * - AXI4-Lite (``axil_*``)
     - ``cfg_clk``
     - 8.3 ns
     - ``sg13g2_buf_4``, 20 fF
   * - test pins
     - both
     - 25% of the period
     - ``sg13g2_buf_4``, 20 fF

The budget outside is the input delay that the chip may use before a pin
and the output delay that it needs after one, both from the clock edge at
the block's registers.

Pins and supply
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - ``shot_in_valid``, ``shot_in_ready``, ``shot_in_data[63:0]``,
       ``shot_in_last``, ``core_clk``
   * - south
     - ``shot_out_valid``, ``shot_out_ready``, ``shot_out_data[63:0]``,
       ``shot_out_last``
   * - west
     - ``axil_*``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``,
       ``scan_cfg_in``, ``scan_cfg_out``
   * - east
     - none

The supply pins are ten pairs of VDD and VSS straps on TopMetal2, 10 um
wide, running east-west over the full width of the block to its east and
west edges. The chip connects to every strap, at both ends at least. No
chip routing may cross the block on TopMetal1 or TopMetal2, and the block
uses Metal1 to Metal5 for its signals. The block's own static IR drop is
measured from these straps and stays within 3% per rail. The chip's drop
up to the straps adds to it, so the chip must budget its own share
separately.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - both pins driven by the tester at 40 ns

There are eight chains on ``core_clk`` (``scan_in[7:0]`` to
``scan_out[7:0]``) and one on ``cfg_clk`` (``scan_cfg_in`` to
``scan_cfg_out``). ``scan_en`` also enables every clock gate in test, and
``test_mode`` bypasses the reset synchronisers. In functional use the chip
ties both low.

Late changes
------------

Two changes will follow as revisions of the same block, in the same
outline and with the same pins. The rounding change moves the
interpolator from truncation to round-half-up. The dose clamp limits the
corrected dose to a fixed minimum and maximum and raises a sticky clamp
flag. Register address 0x030 and ``STATUS`` bit 10 are reserved for the
clamp. In the base block they read zero and ignore writes, with an OKAY
response, so software must not rely on their value.

Views
-----

``make views`` writes the hand-off views of the base block to
``build/pec/views/base/``, from the post-route database that sign-off
judges. ``make views-rounding`` and ``make views-clamp`` write those of the
two revisions to ``views/rounding/`` and ``views/clamp/`` in the same build
folder. The views are built and never committed. Each target first has
sign-off extract its database at every corner, which takes about a quarter
of an hour, and the views then take about ten minutes.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner or mode
   * - ``pec.gds``
     - layout, a copy of the routed GDS
     - all
   * - ``pec.lef``
     - abstract with every pin, Metal1 to TopMetal2 obstructed over the
       block
     - all
   * - ``pec.v``
     - netlist, with antenna diodes but without fillers
     - all
   * - ``pec_slow_1p08V_125C.lib``
     - timing model
     - slow, 1.08 V, 125 C
   * - ``pec_typ_1p20V_25C.lib``
     - timing model
     - typical, 1.20 V, 25 C
   * - ``pec_fast_1p32V_m40C.lib``
     - timing model
     - fast, 1.32 V, -40 C (SRAM models at -55 C, as the kit ships them)
   * - ``pec_slow_1p08V_125C.spef``
     - sign-off's extraction
     - slow, maximum RC
   * - ``pec_typ_1p20V_25C.spef``
     - sign-off's extraction
     - typical RC
   * - ``pec_fast_1p32V_m40C.spef``
     - sign-off's extraction
     - fast, minimum RC
   * - ``pec_func.sdc``
     - constraints
     - ``func``
   * - ``pec_shift.sdc``
     - constraints
     - ``shift``

Each timing model is written in a tool session of its own, with only its
corner's libraries and SPEF loaded, because with several corners in one
session the fast model takes the slow corner's clock-to-output delays. The
models describe the functional mode. The model writer sets port delays,
loads and derates aside, so every arc holds only the block's own delay from
pin to register or from register to pin, including the clock tree inside
the block. It would also add the driving cell of the block's constraints
to every arc, so the models are written without it and the chip counts its
own driver once.

The SDC files are the block's constraints of each mode as sign-off reads
them, written back by the timing tool with every value resolved. Their port
delays count from the register nearest the mean clock arrival
(``-reference_pin``), so they serve to time the block from its netlist and
SPEF. At the chip level the timing models take their place.

The obstructions of the abstract end at the core's east edge, since no pin
or shape lies beyond it, so the 31.68 um margin between the core and the
block's east edge is open in the LEF.
