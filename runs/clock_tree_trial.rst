Clock tree: first trees for core_clk and cfg_clk
================================================

Stage: clock tree. Netlist: the trial placement of the RTL at commit d686915,
before the update-path retiming (die 4237.92 x 1412.64 um, setup WNS about
-2 ns at placement). Setup was not chased in this run: timing repair ran
with ``TNS_END_PERCENT=0`` on the command line, so only the worst endpoint
was worked on. Hold was repaired in full.

The tree builder ran with leaf clusters of 8 (IHP's Liberty fanout limit),
a buffer every 100 um, ``sg13g2_buf_4/8/16`` and balanced gated branches.
The ten SRAM clock pins were taken off ``core_clk`` before the tree and each
SRAM was then hung on the register tree through a buffer copied from the
leaf buffer of its nearest free-running registers. The earlier tree then got
buffers at its root until the two clocks' mean register arrivals matched:

::

   [INFO FLW-9123] mean clock arrival core_clk 3.159 ns, cfg_clk 2.407 ns
   ...
   [INFO FLW-9123] mean clock arrival core_clk 3.159 ns, cfg_clk 3.169 ns
   [INFO RSZ-0046] Found 1014 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1237 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless noted)
     - ``core_clk``
     - ``cfg_clk``
   * - registers
     - 11,173
     - 326
   * - clock buffers
     - 2,593 ``buf_16``, 9 of them for the SRAMs
     - 151 ``buf_16``, 8 ``buf_2`` at the root
   * - insertion delay, min / mean / max (ns)
     - 2.88 / 3.16 / 3.37
     - 3.05 / 3.21 / 3.50
   * - same at the fast corner (ns)
     - 1.47 / 1.63 / 1.80
     - 1.50 / 1.71 / 1.83
   * - spread of register arrivals (ns)
     - 0.49 (0.34 between the 1st and 99th percentile)
     - 0.45
   * - SRAM clock pins (ns)
     - 3.20 to 3.31
     -
   * - mean arrival, ``cfg_clk`` after ``core_clk``
     - 54 ps (77 ps at the fast corner)
     -
   * - worst clock-pin slew
     - below 0.2 ns
     - 0.30 ns at 9 registers
   * - clock nets over a fanout of 8
     - 2 (16 loads each)
     - 0

After repair, with placement parasitics and both corners: hold WNS
+0.050 ns (the margin), hold TNS 0, setup WNS -1.13 ns, setup TNS -1,023 ns.
The remaining electrical misses were the two clock nets above and the load
on four SRAM outputs (``sb1.macro/A_DOUT[4..7]``, 0.07 against 0.06 pF).
The stage took 27 min 08 s at 8 threads and 1.99 GB: 59 s for the tree,
6 min for the flow's report and 18 min in ``flow/clock.tcl`` (6 min for
the balancing loop, 10 min for repair).

Two faults of the tree were then mended in ``flow/clock.tcl``. The
``cfg_clk`` registers lie in two groups 2.2 mm apart, the AXI4-Lite
handshake registers beside their pins on the west edge and the register
file in the middle, and the tree builder drove each group over a bare wire
of 0.7 to 0.9 mm, which gave the slew above. On two gated nets of 64
registers it drove all 16 second-level buffers from the root buffer. The
script now buffers register pins more than 400 um from their leaf buffer,
halfway along the wire, and splits any clock net over 8 loads. A first try
with ``repair_clock_nets -max_wire_length 250`` buffered 89 nets across the
whole tree and spread the ``core_clk`` arrivals to 1.43 ns, and a buffer
right beside the far registers made the AXI4-Lite registers 0.47 ns late.

The mended script was run on the tree's own snapshot (before repair) in a
separate session, not in the flow:

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - In the flow
     - Mended script
   * - worst clock-pin slew
     - 0.303 ns
     - 0.163 ns
   * - clock nets over a fanout of 8
     - 2
     - 0
   * - ``core_clk`` arrivals, min / mean / max (ns)
     - 2.88 / 3.16 / 3.37
     - 2.88 / 3.16 / 3.37
   * - ``cfg_clk`` arrivals, min / mean / max (ns)
     - 3.05 / 3.21 / 3.50
     - 3.14 / 3.22 / 3.58

Still open: the four AXI4-Lite handshake registers (``axil_arready``,
``axil_awready``, ``axil_bvalid``, ``axil_rvalid``) arrive 0.36 ns after the
``cfg_clk`` mean with the mended script, and 0.28 ns after it in the flow.
Sign-off allows port registers 2% of the period (0.33 ns) or 300 ps, so
they will need a branch of their own from the ``cfg_clk`` root, or the
register file placed nearer the AXI4-Lite pins. The insertion delay of
3.2 ns is large for the die, and a buffer distance above 100 um is the
next thing to try. Not checked here: clock slew at the typical corner,
which sign-off judges, and timing with extracted parasitics.
