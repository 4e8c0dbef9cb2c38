Integration notes
=================

``pec`` is one flat hard block with nine SRAMs, in a die of 4,263.84 x
1,421.28 um (3:1, 6.06 mm2) that was fixed at RTL freeze. It takes shot
words from the pattern decompressor at its north edge and hands corrected
shot words to the deflection sequencer at its south edge. Kernel weights,
backscatter ratio, target and pass count are set through an AXI4-Lite port
at its west edge. This page lists what the chip has to provide around it.
The function, the register map and the behaviour at the ports are in the
specification and the interface description.

The layout figures below are those of the databases of RTL b75f571: the
base, ``build/pec/postroute.odb`` of sign-off run pec_base_s30, and the two
revisions built on it (runs pec_rounding_s31 and pec_clamp_s31). Figures
of the base were read with ``scripts/integration_figures.sh`` on sign-off's
extraction (run figures_base_s30). Every figure names its run.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Pin centres along the edge (um)
   * - north
     - ``shot_in_data[63:0]``, ``shot_in_last``, ``shot_in_ready``,
       ``shot_in_valid``
     - Metal2
     - x = 235.20 to 510.72
   * - north
     - ``core_clk``
     - Metal2
     - x = 2,220.48
   * - south
     - ``shot_out_data[63:0]``, ``shot_out_last``, ``shot_out_ready``,
       ``shot_out_valid``
     - Metal2
     - x = 235.20 to 510.72
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``,
       ``scan_cfg_in``, ``scan_cfg_out``
     - Metal3
     - y = 17.64 to 301.14
   * - west
     - ``axil_ar*``, ``axil_r*``, ``cfg_clk``, ``core_rst_n``,
       ``cfg_rst_n``, ``axil_aw*``, ``axil_w*``, ``axil_b*``
     - Metal3
     - y = 1,113.42 to 1,409.94
   * - east
     - none
     -
     -

Positions count from the die's lower left corner and were read from the
base database of run pec_base_s30. Every pin is a 0.2 x 0.8 um shape at the die edge.
Each group runs in the order of the table, from west to east on the north
and south edges and from south to north on the west edge, with bus bits in
ascending order (``shot_in_data[0]`` at x = 235.20 um, ``cfg_clk`` at
y = 1,250.76 um). The corrected link lies exactly below the shot link. The
pins are frozen, so both revisions keep them.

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

The divider is outside the block. In test mode it must be bypassed, so
that the tester drives both pins with one 40 ns waveform.

Phase at the boundary
~~~~~~~~~~~~~~~~~~~~~

The block's constraints declare ``cfg_clk`` as a clock generated from the
``core_clk`` pin, divided by two, with no latency between the two pins.
Sign-off therefore times every path between the domains as a synchronous
path of one core period, with each rising edge of ``cfg_clk`` at its pin
on a rising edge of ``core_clk`` at its pin and the falling edge on the
``core_clk`` edge in between. Inside the block the two trees are balanced
to each other, and ``scripts/clock_check.tcl`` holds their mean register
arrivals within 0.25 ns. The chip must deliver the same relation at the
pins. ``cfg_clk`` rises with every second rising edge of ``core_clk``, with
a 50% duty cycle, and the chip balances the two pins against each other.
The difference between the block's two trees (``cfg_clk``'s mean register
arrival 0.055 ns before ``core_clk``'s at the slow corner in run
pec_base_s30)
is the block's own and needs nothing from the chip. The
divider's own clock-to-output delay counts as offset, so the chip's tree
has to balance it out.

An offset between the pins adds to the block's own, and no margin is set
aside for it, since the 0.25 ns setup and 0.05 ns hold uncertainty of the
constraints are kept for jitter. What is left is the slack of the crossing
paths. The chip's own timing cannot see them, because they lie inside the
block and the timing models have no path from one clock pin to the other.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Paths
     - Bounds
   * - ``cfg_clk`` to ``core_clk``
     - committed set into the shadow registers, clear toggles
     - ``cfg_clk`` early (hold), ``cfg_clk`` late (setup)
   * - ``core_clk`` to ``cfg_clk``
     - load toggle, status and counters read over AXI
     - ``cfg_clk`` late (hold), ``cfg_clk`` early (setup)

``make clock-window`` measures the worst crossing path of each kind at
every corner, in both modes, on sign-off's extraction
(``scripts/clock_window.sh``), and ``make signoff`` runs it on the base and
on both revisions. It fails unless the window holds an offset of 0.05 ns
either way, which is what the chip's divider and clock tree may use.

.. list-table::
   :header-rows: 1

   * - Database
     - ``cfg_clk`` to ``core_clk``, setup slow, hold fast (ns)
     - ``core_clk`` to ``cfg_clk``, setup slow, hold fast (ns)
     - Window, ``cfg_clk`` behind ``core_clk`` (ns)
   * - base (run pec_base_s30)
     - 5.028, 0.213
     - 4.755, 0.186
     - -0.213 to +0.186
   * - rounding (run pec_rounding_s31)
     - 5.029, 0.213
     - 4.755, 0.187
     - -0.213 to +0.187
   * - clamp (run pec_clamp_s31)
     - 4.984, 0.213
     - 4.753, 0.189
     - -0.213 to +0.189

Hold at the fast corner binds on every database, in both modes. The early
side is set by ``regfile.committed_values[33]`` to ``core_config.target[1]``
and the late side by ``core_config.load_toggle`` to ``regfile.pending``.
On all three databases the window holds at least -0.213 to +0.186 ns, so
``cfg_clk`` may reach its pin up to 0.21 ns before the ``core_clk`` edge
and 0.18 ns after it, at every corner. The chip should still aim at no
offset and use no more than the 0.05 ns either way that ``make signoff``
holds. The clock check, which counts insertion from the pin over every
register, read the mean of ``cfg_clk`` 0.058 ns before that of
``core_clk`` on the base (at most 0.25 ns).

Two things are assumed. Both pins are fed from one source, so their jitter
is common and covered by the block's uncertainty. And the offset stays
inside the window at every corner. At the typical corner the base reads
more hold slack on these paths (0.369 and 0.329 ns) than at the fast
corner.

Port budgets
------------

The budgets are set per interface in the constraints of each mode.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay, max and min (ns)
     - Output delay, max and min (ns)
     - Driver and load assumed
   * - shot link (``shot_in_valid``, ``shot_in_data``, ``shot_in_last`` in,
       ``shot_in_ready`` out)
     - ``core_clk``
     - 3.0, 0.0
     - 3.0, 0.0
     - ``sg13g2_buf_4``, 10 fF
   * - corrected link (``shot_out_ready`` in, ``shot_out_valid``,
       ``shot_out_data``, ``shot_out_last`` out)
     - ``core_clk``
     - 3.3, 0.0
     - 3.3, 0.0
     - ``sg13g2_buf_4``, 10 fF
   * - AXI4-Lite (``axil_*``)
     - ``cfg_clk``
     - 8.3, 0.0
     - 8.3, 0.0
     - ``sg13g2_buf_4``, 20 fF
   * - ``scan_en``, ``test_mode``, ``scan_in`` in, ``scan_out`` out
     - ``core_clk``
     - 2.08, 0.0 (25%)
     - 2.08, 0.0 (25%)
     - ``sg13g2_buf_4``, 20 fF
   * - ``scan_cfg_in`` in, ``scan_cfg_out`` out
     - ``cfg_clk``
     - 4.17, 0.0 (25%)
     - 4.17, 0.0 (25%)
     - ``sg13g2_buf_4``, 20 fF
   * - every port in ``shift``
     - its domain's clock at 40 ns
     - 10.0, 0.0 (25%)
     - 10.0, 0.0 (25%)
     - ``sg13g2_buf_4``, 20 fF
   * - ``core_rst_n``, ``cfg_rst_n``
     - none
     - at most 8.0 ns to every register inside
     -
     - ``sg13g2_buf_4``

An input delay is the time that the chip may use before a pin, and an
output delay the time that it needs after one. A minimum of zero lets an
input change at the clock edge, never before it, and lets an output change
at the edge, so the chip's paths from the output pins must cover the hold
time of its own registers. Both count from the clock edge at the block's
registers, which the constraints take at the register nearest the mean
clock arrival. The chip's registers at the far end of a link therefore get
the full budget only when they are clocked at that time, which is later
than the edge at the block's clock pin by the mean insertion delay below
(the pin driven by an ``sg13g2_buf_4``, as the constraints assume).

.. list-table::
   :header-rows: 1

   * - Mean register arrival (ns)
     - slow, 1.08 V, 125 C
     - typical, 1.20 V, 25 C
     - fast, 1.32 V, -40 C
   * - ``core_clk``
     - 3.026
     - 1.938
     - 1.343
   * - ``cfg_clk``
     - 2.971
     - 1.909
     - 1.324

These are sign-off's figures of run pec_base_s30, where every port register
lay within 0.341 ns of the mean on ``core_clk`` and 0.312 ns on ``cfg_clk``
at the slow corner (at most 0.5 ns). The block met every port budget on that
run, with the slack below left inside it in the functional mode. The test
inputs ``scan_in`` and ``scan_cfg_in`` are timed in ``func`` too, at the
scan data pins, while ``scan_en`` and ``test_mode`` are held at 0 there.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup slack in, slow (ns)
     - Setup slack out, slow (ns)
     - Hold slack in, fast (ns)
     - Hold slack out, fast (ns)
   * - shot link
     - 0.444
     - 3.907
     - 0.086
     - 0.307
   * - corrected link
     - 0.369
     - 3.622
     - 0.143
     - 0.137
   * - AXI4-Lite
     - 1.411
     - 6.105
     - 0.095
     - 0.225
   * - core test pins
     - 3.935
     - 3.526
     - 0.207
     - 0.438
   * - configuration scan chain
     - 10.344
     - 10.673
     - 0.420
     - 0.437

Resets
------

Both resets are active low and asynchronous. Each may be asserted alone or
with the other, at any time, and released in either order. Each must be
held low for at least 16 ``core_clk`` cycles (8 ``cfg_clk`` cycles) while
both clocks run, since part of the clearing is synchronous, so at power-up
the clocks must run for that long before either pin rises. Each domain
leaves reset two of its own cycles after its pin rises, and no port takes
a transfer before then. The chip needs no timing between a reset pin and
either clock, because the release is synchronised inside the block and
every path from the pins is bounded by a maximum delay of 8.0 ns. In
``test_mode`` the reset pins bypass the synchronisers and act directly.

A core reset drops every tile that has not fully left the block, so the
decompressor's and the sequencer's link logic should be reset with it. A
configuration reset drops an AXI transfer in flight, so the AXI bridge
should be reset with it. A configuration reset returns the committed set to
the defaults, and the core loads them at its next tile start unless
software commits a new set first. A core reset alone keeps the committed
set, and the core loads it again at its first tile start.

Supply
------

The supply pins are TopMetal2 straps, 4.0 um wide and running east-west.
There are 18 of VDD, centred from y = 86.94 um to 1,372.14 um, and 19 of
VSS, from y = 49.14 um to 1,409.94 um, all at a pitch of 75.6 um with VDD
and VSS 37.8 um apart. Each strap runs from x = 31.68 um to 4,232.16 um,
the core's west and east edges, so it ends 31.68 um inside the die edge at
both ends (base of run pec_base_s30). TopMetal2 carries nothing else, and the
chip connects to every strap at both ends with its own TopMetal2.

Sign-off's static IR drop of run pec_base_s30, at the 139.2 mW of the
workload (typical corner, functional mode), is 0.17% (2.06 mV) on VDD and
0.16% (1.88 mV) on VSS, against the specification's 3% per rail. That run holds
each strap at the ideal supply along its whole length, so the drop along
the straps themselves is not in it. We estimate that part from the kit's
0.0145 ohm per square on TopMetal2. A strap of 4.0 x 4,200 um is 15.2 ohm,
and with the workload's 116 mA (139.2 mW at 1.2 V) shared by 18 straps,
each fed at both ends, the drop at its middle is about 12 mV (1.0%). Fed at one end only it would
be about 49 mV (4%), beyond the limit, which is why both ends are needed.

The drops of the block and the chip add. We take 1.5% (18 mV) per rail for
the block, counted from the strap ends, which covers the 2.06 mV measured
and the 12 mV estimated with room for the base to move. The chip keeps its
own drop up to the strap ends within the other 1.5%.

Keep-outs
---------

The abstract obstructs Metal1 to TopMetal1 over the block, from the die's
west edge to x = 4,232.16 um and over the full height, so the chip places
and routes nothing there on these layers. Each signal pin lies in a
notch of the obstruction on its own layer (Metal2 on the north and south
edges, Metal3 on the west edge). The notch keeps the layer's minimum
spacing of 0.21 um free around the pin, so for a 0.2 x 0.8 um pin it is
0.62 um wide and reaches 1.01 um into the block. The chip enters it on the
pin's layer from outside the die edge. The layers above and below a pin
stay obstructed, so no pin can be reached through a via.

TopMetal2 has no obstruction at all, because the block has nothing on it
but the supply straps, and these are pins. The chip's own TopMetal2
therefore runs onto both ends of every strap, across the 31.68 um margins
at the west and east edges. The east margin is open on every layer.

On its own, OpenROAD's abstract writer covers each layer that the block
uses with the bounding box of all its shapes. The west pins sit on the die
edge, so that cover reached x = 0 and lay over all 264 signal pins and all
37 straps, whose west ends could then not be reached. ``flow/views.tcl``
therefore replaces it with the obstruction described above.
``scripts/lef_check.py`` fails an abstract in which an obstruction overlaps
a pin shape on the same layer, or in which a port of the netlist has no pin
shape. The figures in this section were read from the abstract of the base's
views (``make views`` on the database of run pec_base_s30, run
views_base_s30), which passed that check with 266 pins, 272 obstruction
rectangles and no finding.

Shot links
----------

The block takes a tile's shots at up to one a cycle and, on a tile's last
pass, sends the corrected shots at up to one a cycle. The longest tile of
the workload, whose shots come in writing order, took 4,870 cycles in the
bench of run pec_base_s30, which is 12.6 Mshot/s against the 10 Mshot/s that one
column consumes. Streams in other orders take longer, up to the worst
cases that the specification states. This rate needs the receiver to take
the burst of each tile's last pass at up to one shot a cycle. The block
holds 16 corrected words in its skid buffer, and beyond that a slower
receiver holds the engine. For example, a receiver that takes one shot
every 12 cycles stretches a tile to more than 10,000 cycles. A receiver
slower than one shot a cycle needs a buffer of its own for the burst. The
sender must offer the next tile within the current tile's time to keep the
engine busy.

Software
--------

Software writes the registers it needs, then writes 1 to ``CTRL.COMMIT``.
The new set takes effect at the next tile start, and ``CTRL.COMMIT`` reads
1 until it has. A second commit before that is refused with SLVERR, so
software polls ``CTRL`` before committing again. Sticky errors in
``STATUS`` are cleared by writing 1 to them.

Scan and test mode
------------------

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
   * - capture
     - 1
     - 0
     - both pins driven by the tester

A test runs in this order:

#. The divider is bypassed, so that the tester drives both clock pins with
   one waveform.
#. ``test_mode`` is set high and stays high for the whole test. The reset
   pins then act directly on the registers, and the tester holds both high
   while the chains shift.
#. ``scan_en`` is set high, which also enables every clock gate, and the
   chains are shifted for the length of the longest one (1,420 cycles).
#. ``scan_en`` is set low for the capture cycles and high again to shift
   the result out.

Only ``func`` and ``shift`` are constrained as modes, so capture is not
timed on its own. In functional use the chip ties ``test_mode`` and
``scan_en`` low.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Registers
   * - ``scan_in[k]`` to ``scan_out[k]``, k = 0 to 6
     - ``core_clk``
     - 1,420 each
   * - ``scan_in[7]`` to ``scan_out[7]``
     - ``core_clk``
     - 1,415
   * - ``scan_cfg_in`` to ``scan_cfg_out``
     - ``cfg_clk``
     - 330

The chains were traced on the base database of run pec_base_s30. All
11,685 registers are on a chain, none through an inversion, and the shift simulation passed
on that database at 40 ns. The nine SRAMs are not on the chains, and their
BIST ports are tied off inside the block, so the chip cannot test them
through the block's pins.

Late changes
------------

The block comes in three revisions with the same outline, pins, abstract
and supply straps. Two of them add one late change each to the routed
base, as an ECO, and no revision carries both.

.. list-table::
   :header-rows: 1

   * - Revision
     - Change
     - What software sees
     - Chosen when
     - Views
   * - base
     - none, the interpolator truncates
     - ``STATUS`` bit 10 and address 0x030 read zero
     - by default
     - ``make views``
   * - rounding
     - the interpolator rounds half up, which removes a half-LSB dose bias
     - no register changes
     - the customer's dose-error acceptance test has passed
     - ``make views-rounding``
   * - clamp
     - every new dose is clamped to 0x0400 to 0xE000 (1/16 to 3.5 times the
       nominal 0x4000)
     - ``STATUS`` bit 10 is the sticky ``CLAMP`` flag, cleared by writing 1
     - the column vendor has approved the blanker limits
     - ``make views-clamp``

The chip takes every view of one revision. Software cannot tell the
revisions apart by their registers (``CLAMP`` sets only once a dose has
been clamped), so the chip's own records must say which one is fitted.
Address 0x030 stays reserved in all three, reading zero and ignoring writes
with an OKAY response.

Both revisions of RTL b75f571 were built on the base of run pec_base_s30
and are signed off (runs/revisions_b75f571.rst). The rounding added 207
cells, removed 23, moved 3 and resized 7 (run pec_rounding_s31). The clamp
added 231 cells, removed 65, moved 22 and resized 29 (run pec_clamp_s31).
Besides the new logic, each ECO removed base buffers that only added delay
on the paths that it taps and sized base gates on them, since each change
as laid out takes longer than the reserve that the base holds at its
output stage. Both revisions keep the base's pins, outline, clock tree
and supply straps. Setup slack is +0.044 ns on the rounding and +0.023 ns
on the clamp, in both cases on the base's own path into
``window_tag[18]``, and hold slack at the fast corner 0.077 and 0.060 ns.

Views
-----

``make views`` writes the hand-off views of the base block to
``build/pec/views/base/``, from the post-route database that sign-off
judges. ``make views-rounding`` and ``make views-clamp`` write those of the
two revisions to ``views/rounding/`` and ``views/clamp/`` in the same build
folder. The views are built and never committed.

The figures in this section come from ``make views`` on the base of run
pec_base_s30 (run views_base_s30): 11 files, 264 ports and 345 arcs, no
finding, and the abstract check passes. The functional readback gives
+0.044 ns of setup and 0.272 ns of hold at the slow corner, as sign-off
does, and the shift mode +0.235 ns. Where a figure below comes from an earlier build, it
names it. The views of both revisions (``make -j 2 views-clamp
views-rounding``, run views_revisions_s31) have the same files, ports and
arcs with no finding, and their abstracts pass. Read back, the rounding's
give +0.044 ns of setup and 0.271 ns of hold at the slow corner (shift
+0.234 ns), and the clamp's +0.023 ns and 0.224 ns (shift +0.213 ns), as
their sign-off runs do.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner or mode
     - Size
   * - ``pec.gds``
     - layout, a copy of the routed GDS
     - all
     - 181 MB
   * - ``pec.lef``
     - abstract with every pin, Metal1 to TopMetal1 obstructed over the
       block except at the signal pins
     - all
     - 54 KB
   * - ``pec.v``
     - netlist, with antenna diodes but without fillers
     - all
     - 16 MB
   * - ``pec_slow_1p08V_125C.lib``
     - timing model
     - slow, 1.08 V, 125 C
     - 180 KB
   * - ``pec_typ_1p20V_25C.lib``
     - timing model
     - typical, 1.20 V, 25 C
     - 180 KB
   * - ``pec_fast_1p32V_m40C.lib``
     - timing model
     - fast, 1.32 V, -40 C (SRAM models at -55 C, as the kit ships them)
     - 180 KB
   * - ``pec_slow_1p08V_125C.spef``
     - sign-off's extraction
     - slow, maximum RC
     - 145 MB
   * - ``pec_typ_1p20V_25C.spef``
     - sign-off's extraction
     - typical RC
     - 145 MB
   * - ``pec_fast_1p32V_m40C.spef``
     - sign-off's extraction
     - fast, minimum RC
     - 145 MB
   * - ``pec_func.sdc``
     - constraints
     - ``func``
     - 119 KB
   * - ``pec_shift.sdc``
     - constraints
     - ``shift``
     - 119 KB

Sign-off first extracts the database at every corner, which took 8 minutes
on the base at four jobs. The views are then written and read back in seven
OpenROAD sessions at two threads, which took 8 minutes in all (run
views_base_s30).

Timing models
~~~~~~~~~~~~~

Each timing model is written in a tool session of its own, with only its
corner's libraries and SPEF loaded, because with several corners in one
session the fast model takes the slow corner's clock-to-output delays. The
models describe the functional mode. The model writer sets port delays,
loads and derates aside, and clock uncertainty is not in the arcs either,
so every arc holds only the block's own delay from pin to register or from
register to pin, including the clock tree inside the block. The chip
applies its own derates and uncertainty. On build h61 we checked this on
``shot_in_data[0]``, whose setup value in the slow model (-0.721 ns, data
falling; -0.719 ns on the base of run pec_base_s30) equals its data delay less the clock latency plus the register's
setup time, to the picosecond. The writer would also add the driving cell
of the block's constraints to every arc. Written with it on build h61, the
slow model read 0.26 to 0.28 ns more on every clock tree and clock-to-output arc of
``core_clk`` (0.10 to 0.12 ns on ``cfg_clk``), so the models are written
without it and the chip counts its own driver once.

The model writer lists the supply ports ``VDD`` and ``VSS`` as signal
inputs, which neither the netlist nor the chip's instance has.
``flow/views.tcl`` therefore turns them into ``pg_pin`` groups with a
``voltage_map`` at the corner's supply, as the kit's SRAM models have them.
The signal pins of every model are then exactly the netlist's 264 ports.

Every input has a setup and a hold arc to its clock, and every output an
arc from its clock, except for the ports below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Arcs
     - Reason
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0 in ``func``
   * - ``axil_araddr[1:0]``, ``axil_awaddr[1:0]``, ``axil_wdata[31:16]``,
       ``axil_wstrb[3:2]``
     - none
     - no load, since the registers are 16 bits wide and word aligned
   * - ``axil_bresp[0]``, ``axil_rresp[0]``, ``axil_rdata[31:16]``
     - none
     - driven by tie cells
   * - ``core_rst_n``, ``cfg_rst_n``
     - setup to both clocks, no hold
     - the 8.0 ns maximum delay, and no hold requirement
   * - ``core_clk``, ``cfg_clk``
     - shortest and longest clock tree path
     - clock pins

The clock tree paths give the chip the insertion delay to balance against.
Setup and hold count from the clock edge at the block's pin, and the
block's registers are clocked 2.4 to 3.2 ns after it at the slow corner. A
hold value of 1.56 ns therefore asks the chip to keep ``shot_in_data[0]``
for 1.56 ns after the edge at ``core_clk``, which a chip tree balanced to
the longest path meets.

.. list-table::
   :header-rows: 1

   * - Arc (ns, rising)
     - slow
     - typical
     - fast
   * - ``core_clk`` tree, shortest and longest
     - 2.35, 3.18
     - 1.55, 2.05
     - 1.10, 1.44
   * - ``cfg_clk`` tree, shortest and longest
     - 2.76, 3.18
     - 1.79, 2.02
     - 1.26, 1.40
   * - ``core_clk`` to ``shot_out_data[0]``, 1 fF load
     - 3.18
     - 2.04
     - 1.43
   * - ``shot_in_data[0]`` setup, hold
     - -0.57, 1.56
     - -0.53, 1.09
     - -0.52, 0.82

Most inputs present about 6 fF (the median is 5.5 fF). The first cells of
some ports, mostly those of AXI4-Lite, sit far from their pins, so 41
inputs present more than 20 fF and 23 more than 100 fF at the slow corner,
up to 0.28 pF (``axil_wdata[0]``), and ``core_clk`` presents 0.15 pF (slow
model of run views_base_s30). The chip's drivers
must be sized for that load, which the constraints' ``sg13g2_buf_4`` drives
within the port budgets.

The models, like sign-off, are built on the standard-cell Liberty that the
flow ships (revision 0.1.3). The kit's own copy (revision 0.1.4) is slower.
With it, the netlist, SPEF and constraints of build h61 read setup at
-0.341 ns at the slow corner, against -0.105 ns, so the chip must time the block with
the flow's revision or expect that difference.

Constraints and parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SDC files are the block's constraints of each mode as sign-off reads
them, written back by the timing tool at the slow corner with every value
resolved. Their port delays count from the register nearest the mean clock
arrival (``-reference_pin``), so they serve to time the block from its
netlist and SPEF. That register is the one of the slow corner, where
sign-off picks it again at each corner. At the chip level the timing models
take their place.

Each SDC is read back in a session of its own on the written netlist, with
the slow SPEF and every timing model loaded. The session must give no
warning but the one that says ``cfg_clk`` has no path from its master,
whose divider is outside the block, and it must read the same worst slack
as the session on the database.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Hold, slow (ns)
   * - ``func``
     - 0.044
     - 0.272
   * - ``shift``
     - 0.235
     - 0.272

The three SPEF files hold one extraction, written for each corner with its
capacitance scale in the header (``*C_UNIT`` of 1.12, 1.00 and 0.88 PF) and
the same resistance. OpenROAD and OpenSTA apply the scale. A reader that
ignores it takes the typical capacitance at every corner, and on build h61
it then read setup at +0.132 ns instead of -0.105 ns at the slow corner.

The netlist joins each of the nine scan outputs to the net of its chain's
last register with an ``assign``, and the SPEF names that net rather than
the port. OpenSTA reads the two as one net and annotates it.

Checks
~~~~~~

The abstract is written in the functional session, and ``make views`` runs
``scripts/lef_check.py`` on it and the netlist before it goes on. It ends
with ``scripts/views_check.py``, which holds the views against each other
and fails on any of the following:

* a missing or empty file, or a GDS without its header record,
* a timing model whose name, nominal voltage or temperature is not its
  corner's,
* a clock-to-output or clock tree arc that is not faster at the faster
  corner, or setup and hold values equal at two corners,
* a port that one of the netlist, abstract, models, SPEF files and SDC files
  has and another has not, or has with another direction,
* a signal pin off the die edge, or a supply pin of the abstract that is no
  ``pg_pin`` of the models at the corner's voltage,
* an input or output without arcs that is neither held constant, unloaded
  nor tied, and an input without a hold arc that the SDC does not free from
  hold,
* a port without a delay in an SDC file.

On the base of run pec_base_s30 it read 11 files, 264 ports and 345 arcs
at the slow corner, and found nothing.

``make lef-check`` runs the abstract check on the base views and then on a
copy of their abstract with a TopMetal2 cover put back over the straps,
which it must fail. ``make views-check`` runs the views check on the base
views and on two bad copies, which it must fail on their delays: one with
the fast model in place of the slow one, and one whose fast model carries
the slow corner's cell, as a model written with several corners loaded
would. On the base (run views_base_s30) the first gave 106 findings and
the second 103, as on the base of RTL 3144495 (run views_base) and on
build h61.

The following was not checked. No chip has used the views, so the models
have not been compared with flat timing at a top. There is no timing model
of the ``shift`` mode, and the SDC files have only been read at the slow
corner. The GDS is a copy that was not streamed again, and the abstract has
no antenna figures. The netlist has no supply ports, as the models and the
chip's instance have none, so a power-aware netlist for the chip's LVS is
not written.
