Runs
====

``runs.csv`` holds one row for each run that decided something: the stage
it reached, setup WNS and TNS at the slow corner, hold, global-route
overflow, DRC count and the design area (cells and macros). Each record
(``*.rst``) gives the tool's own lines, the diagnosis, the fix and the
figures before and after.

The pictures come from ``make images`` (``flow/images.tcl`` and
``flow/images.py``) on the placed database of run ``place_5``
(``routed_signoff.rst``).
``pec_placed.png`` colours the registers by unit (accumulator red, coarse
unit green, interpolator purple, updater orange, streamer cyan, loader blue,
configuration pink) and draws the other cells light grey.
``pec_congestion.png`` is the global-route congestion map after 10 rip-up
rounds, with cells one or two tracks short in orange and three or more in
red.

Run ``trial_place_1`` placed the RTL of commit 24be965 in the first
3330 x 1110 um outline at 78% utilization. Its congestion sat over the
upright shot buffer SB1, in the loader channel and over the coarse bank CB0,
where the nets between the channels and the band have only Metal5 to cross
the macros:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          494331        301958           61.08%             1 /  3 / 51
   Metal3          585045        392487           67.09%            11 /  0 / 3028
   Metal4          496094        132345           26.68%             0 /  3 / 131
   Metal5          588389        170953           29.05%             5 /  0 / 3298
   Total          2163859        997743           46.11%            17 /  6 / 6508

Timing of that run, read with ``scripts/placed_timing.tcl``::

   worst slack max -1.778
   tns max -664.769
   Design area 2797115 um^2 78% utilization.

The worst endpoints are the interpolator's shot queue
(``update_path.interpolator.queue_word``), fed through the window lookup,
and the updater's arithmetic stages.

Run ``ci_place_1`` placed the same RTL in the grown outline (die 4220.64 x
1421.28 um, core 4200.48 x 1398.60 um) from a clean clone through
``make ci``::

   worst slack max -2.168
   tns max -944.057
   Design area 2810830 um^2 48% utilization.

Utilization is now 47.8% by the floorplan check, but setup is 0.39 ns
worse than in the small outline. The worst path starts at the sequencer's
``engine_buffer`` register, selects between the two shot buffers' read
registers and ends in the interpolator's shot queue
(``update_path.interpolator.queue_word``). The shot buffers sit at the west
end and the interpolator in the middle band, so the 64-bit select and the
queue's input logic now span about a millimetre of wire in one cycle. The
next step is a register after the shot-buffer select, next to the macros,
with the queue taking its word one cycle later. The floorplan check failed
this run on the die's aspect (2.970), and the die was widened to 4263.84 um
(exactly 3:1) with the core unchanged.

Run ``place_2`` placed the same RTL in a 3:1 die of 4237.92 x 1412.64 um
(core 4217.76 x 1391.04 um, within 0.5% of the present core) with the
loader channel widened to 300 um and the convolution channel to 360 um.
The global route is 145 tracks short, all in one column over SB1::

   Total          3964853       1041157           26.26%             7 /  4 / 145
   core_clk   setup -2.04 ns, TNS -1093.3 ns, hold -0.66 ns
   cfg_clk    setup +1.79 ns, hold +0.41 ns

The worst endpoints are the updater's reciprocal table
(``update_path.updater.table_scale_sum``) and the interpolator's shot
queue. The record ``outline_growth.rst`` has the details.

Run ``place_3`` placed the retimed RTL of commit 2df0b7a, with a setup
repair before legalisation and the two output stages held 1.0 ns short in
the flow. Functional setup is -0.116 ns (TNS -0.38 ns) at 46% utilization,
and the CI placement of commit 22aac0d gives the same figures. Run
``place_4`` is the same with ABC's area script, which passes the size limit
but misses setup by 1.09 ns. The record ``update_path_retiming.rst`` has
both. The clock tree, global route and detailed route of ``place_3`` are in
``route_first_pass.rst``.
