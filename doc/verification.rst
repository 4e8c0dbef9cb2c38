Reutlingen-PEC verification
===========================

The top-level testbench ``pec_tb`` (``tb/pec_tb.sv`` with its package
``tb/pec_tb_pkg.sv``) was written from the specification and the interface
description alone. It drives and watches the ports of ``pec`` and nothing
inside it. Every corrected word is compared bit for bit with the reference
model's result, every port rule of the interface description is checked on
every cycle, and each run ends with ``BENCH PASS`` or ``BENCH FAIL``.

How the bench works
-------------------

Clocks and drive
~~~~~~~~~~~~~~~~

The bench generates ``core_clk`` from ``+period_ns`` and ``cfg_clk`` by
toggling it on every rising core edge, so the two clocks have aligned
rising edges and ``cfg_clk`` rises on the odd core edges. Inputs change
1 ns after a rising edge and outputs are sampled 0.5 ns before the next
one, which keeps Verilator's timing free of races. Both resets are low
from time zero for 21 core cycles and rise together.

Expected results
~~~~~~~~~~~~~~~~

The case files in ``tests/cases`` come from the reference model. For
each tile they hold the configuration, the shots as sent and the words
expected on ``shot_out_data``. Some runs need a tile under a configuration
that no case file holds, for example a short tile across a reset or the
tile without ``shot_in_last`` with one pass. For these the bench has its
own bit-exact reference of the function, written from the specification.
It is checked against every tile of every case file as the file is
loaded, and a run fails on the first disagreement, so the two references
cannot drift apart unnoticed.

Scoreboard
~~~~~~~~~~

A tile enters the scoreboard when the shot link takes its last shot. Each
word taken on the corrected link is checked in this order:

* ``x``, ``y``, ``w``, ``h`` and ``flags`` equal the word that was sent.
* The whole word equals the expected word.
* ``shot_out_last`` is high on the tile's last word and low on every other.

The first difference is reported with the tile, the shot number, the
fields that differ (value seen and value expected) and the configuration.
A word with no tile outstanding is an error, and so is a tile that never
comes out. A core reset drops every tile that has not fully left the block,
as the interface description says, and the bench drops them from the
scoreboard too.

A configuration reset can leave the tile next to it with either the old
shadow set or the defaults, and the interface description leaves that
choice free. Such a tile carries every set it may run with, and it passes
only when all its words match one of them. A tile that mixes two sets
matches none, which is the torn copy that review finding R9 describes.
The bench uses two sets that differ in every field for this (the defaults,
and passes 2, ``eta`` 0x3000, ``k16`` 0x1000, ``target`` 0x0A00,
``tap32`` 0x5000, 0x4400, 0x1400, ``tap16`` 0x7000, 0x3800, 0x0400).

Port rules
~~~~~~~~~~

These are checked on every cycle of every run.

.. list-table::
   :header-rows: 1

   * - Rule
     - Check
   * - corrected word held until taken
     - ``shot_out_valid`` stays high and ``shot_out_data`` and
       ``shot_out_last`` stay unchanged while ``shot_out_ready`` is low
   * - core reset
     - ``shot_in_ready``, ``shot_out_valid`` and ``shot_out_last`` are low
       while ``core_rst_n`` is low, and no word moves on either link in
       the first two core edges after the pin rises
   * - configuration reset
     - The AXI ready outputs are low, and ``bvalid``, ``rvalid``, the
       responses and ``rdata`` are zero, while ``cfg_rst_n`` is low. No
       transfer is taken in the first two ``cfg_clk`` edges after the pin
       rises.
   * - write handshake
     - ``awready`` and ``wready`` rise together, ``bvalid`` and ``bresp``
       hold until ``bready``
   * - read handshake
     - ``rvalid``, ``rdata`` and ``rresp`` hold until ``rready``

Cycle counters
~~~~~~~~~~~~~~

``BUILD_CYCLES`` and ``TILE_CYCLES`` are checked against figures, so that
a change that only costs time is caught as well. Every tile of a case file
that the bench runs alone with a ready receiver must take exactly the
build and tile cycles of the model's estimate: the workload, the five build
cases, ``random_tiles.hex`` (in the build run) and all of ``edges.hex``,
36 tiles. The model runs the schedule cycle by cycle, with the update
path's lookahead, so there is no band.

Exact figures are needed because a fault in the interpolator's windows or
in its prefetch never changes a dose. A word that is not held is read
again, so only the time shows it. If a change of the schedule moves the
RTL against the model, the model is to be brought up to date. The run
``+estimate_skew=N`` moves every estimate by ``N`` cycles and must fail
the workload, build and edges runs.

A tile in writing order that no case file holds is checked against the
no-stall figure of the specification, ``P (2N + 543) + 11`` (a pass of
``2N + 543`` cycles and 11 cycles of drain), within five cycles a phase,
and its builds against ``N + 8`` to ``N + 9``. Scattered tiles that the
bench makes itself are held only to the specification's bounds: a build of
``N + 8`` to ``2N + 4`` cycles and a tile between the no-stall figure and
the worst case ``P (6N + 535) + 11``. With the writing-order build held
to ``N + 8`` instead, the build run fails on its first tile,
``build_same_cell.hex``, which builds in 521 cycles.

Configuration
~~~~~~~~~~~~~

Unless a run says otherwise, the bench writes a tile's configuration and
commits it only once ``CTRL.COMMIT`` reads 0, which means that the
previous tile has started with its own set. Every tile therefore runs with
exactly the set given for it, and tiles still follow each other without a
gap, because the next tile is loaded while the previous one is worked on.
Every write and read checks its response. A write-1-to-clear is read back
four ``cfg_clk`` cycles after its response, as the specification allows.

Runs
----

The runs are named after their plusargs. Each has a watchdog on the core
cycle count and prints a summary of what it saw.

.. list-table::
   :header-rows: 1
   :widths: 14 36 36 14

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``test=workload``
     - ``workload.hex``, 8 tiles of 512 shots back to back in writing
       order, receiver always ready
     - Every word, then ``TILE_CYCLES``, ``BUILD_CYCLES`` and ``BUSY``
       after each tile and the sticky bits at the end. Both counters
       against the model's estimate of each tile. Prints
       ``FIGURE tile_cycles``,
       the larger of the longest steady interval between two
       ``shot_out_last`` words (tiles 1 to 7) and the largest
       ``TILE_CYCLES``. It is the activity run for power.
     - R2, R3, R4, S1, S5
   * - ``test=build``
     - the five ``build_*.hex`` cases and ``random_tiles.hex`` one tile at
       a time, polling ``BUILD_CYCLES`` during each tile, then the first 300 shots of the
       row scan and a stream that revisits written words of FB00 three at
       a time between first touches of new ones
     - Every word. Every build seen lies within ``N + 6`` to ``N + 10``
       for one cell, a row scan and the contact array, and at most
       ``2N + 10`` for the rest, and exactly the model's estimate where
       it has one. ``TILE_CYCLES`` of each tile as the
       section on cycle counters gives. The short row scan sets bit 8 of
       both counters. Prints each build and ``FIGURE build_cycles``.
     - R1, S5
   * - ``test=paced``
     - ``random_tiles.hex``, the receiver taking one word every 2, 12, 3,
       7, 1 and 5 cycles, tile by tile. Then tile 1 once more with
       ``shot_out_ready`` held low for 66,000 cycles after its last shot
       is taken.
     - Every word field by field, and the time each tile's words take.
       During the hold no word leaves and ``BUSY`` stays set. The held
       tile comes out bit-exact, and ``TILE_CYCLES`` reads 0xFFFF.
     - R4, R5
   * - ``test=stall,seed=1``
     - ``random_tiles.hex``, a receiver with random stalls of up to 300
       cycles, random gaps on the shot link, AXI responses taken late
     - Every word field by field, and the time each tile's words take.
     - R4, R5
   * - ``test=config,seed=2``
     - ``random_tiles.hex`` and the last tile twice more, once with only
       the target changed. Live registers are rewritten with random values
       from each commit until well after the tile start, and a second
       commit and a ``PASSES`` of 0 are written while a commit is pending.
     - Every tile runs with its committed set and never with the live
       values. Both refused writes answer SLVERR, ``COMMIT`` reads 1 until
       the tile start, and the live registers read back.
     - R6, R7, S3
   * - ``test=sticky``
     - The tile without ``shot_in_last`` and a saturating tile of
       ``edges.hex``, each with its last shot on a ``cfg_clk`` edge and
       between two. Then the tile without last 17 times, with its 512th
       shot taken from 8 core cycles before to 8 after a write-1-to-clear
       of ``NOLAST``.
     - ``NOLAST`` and ``SAT`` set for events on both phases, and clearing
       one bit leaves the other. The outcome of event against clear
       follows their order (cleared before, kept from some edge on and
       never lost again after), and both outcomes are seen.
     - R8, S6
   * - ``test=reset_core,seed=3``
     - Three core resets at random points of traffic (tiles with random
       receiver stalls and AXI reads), a reset on an idle block with a
       commit made while the pin is low, then a sweep of 24 resets from
       4 core cycles before to 19 after the last shot of a tile that
       meets a pending commit and a write-1-to-clear. Every reset lasts
       16 core cycles.
     - Reads of ``STATUS``, ``BUILD_CYCLES`` and ``TILE_CYCLES`` return 0
       while the pin is low. A tile, an AXI read and a clear are offered
       in the first cycle after the pin rises. The commit stays pending,
       the next tiles are bit-exact with the committed set, and ``SAT``
       sets and clears again.
     - R9, S3, S4
   * - ``test=reset_cfg,seed=4``
     - The same for ``cfg_rst_n`` alone.
     - The core goes on, and its tiles stay bit-exact with one whole set.
       The registers read their defaults after the reset, the sticky bits
       are kept, and the first tile after the reset runs with the
       defaults.
     - R9, S3, S4
   * - ``test=reset_both,seed=5``
     - The same for both pins together. Then the reload sweep: a set X
       is committed and a probe tile runs with it, one reset alone
       follows, and a new set Y is committed with its handshake at core
       edge H while the probe's last shot is taken at an edge from H - 3
       to H + 4. Eight points after ``core_rst_n`` alone and eight after
       ``cfg_rst_n`` alone. The probe's four shots have a different dose
       under each of the three sets.
     - As in the two runs above. In the sweep the first tile runs with X
       (core reset) or the defaults (configuration reset) when its last
       shot is taken before H, and with Y from H on. Its
       ``TILE_CYCLES`` is the probe's own figure for that set plus 2 at
       H and plus 1 at H + 1, ``COMMIT`` reads 0 after it from H on, and
       the next tile runs with Y.
     - R9, S3, S4, C2
   * - ``test=edges``
     - The register cases below, then every tile of ``edges.hex`` one at
       a time with its own set. Last, with ``test_mode`` high and
       ``scan_en`` low: both resets and a tile, a commit of the second
       set and a tile, a tile sent and finished while ``cfg_rst_n`` is
       low, and a tile after that reset.
     - Every word, and ``NOLAST``, ``SAT`` and ``TILE_CYCLES`` after each
       tile against the case file, ``NOLAST`` and ``SAT`` then cleared. In
       test mode the tile offered as the pins rise comes out bit-exact, a commit is loaded
       (``COMMIT`` reads 0 and the tile runs with the new set), the tile
       during the configuration reset keeps the loaded set, and the next
       one runs with the defaults.
     - S2, stated outcomes
   * - ``test=reciprocal``
     - 65 tiles of 512 shots with one pass, ``ETA`` 0 and ``TARGET``
       0xFFFF. Each shot sits alone at the centre of its own cell with
       the area of one cell (``w`` and ``h`` 128), so its exposure equals
       its dose. The doses run from 1 to 512 in the first tile and from
       0x8000 to 0xFFFF in the others. A last tile holds the 215 pairs of
       exposure and dose whose new dose is whole (see Mutants), each pair
       as two full-cell shots in one cell, the dose and a filler that
       brings the cell up to the exposure.
     - Every word. Every 16-bit mantissa of the exposure goes through the
       seed table and the Newton step once, and at this target one LSB of
       the reciprocal changes the new dose. In the last tile an error of
       one at bit 14 of the dose times ``s0`` changes the new dose.
     - exposure and new dose

The register cases of the edges run are these.

* Unmapped addresses (0x03C, 0x100, 0x800, 0xFFC) answer SLVERR with read
  data zero, and a write to them changes nothing.
* The reserved word 0x030 reads zero and takes writes with OKAY.
* ``PASSES`` refuses 0 and 4 with SLVERR and keeps its value, and takes
  writes without byte 0 with OKAY.
* Byte strobes write only their bytes, bits above 15 read zero, and the
  two low address bits are ignored.
* ``BUILD_CYCLES`` and ``TILE_CYCLES`` ignore writes with OKAY, and
  ``CTRL`` reads 0 after a write without ``COMMIT``.
* An address or data channel alone is never taken.
* A second write waits for the first response and a second read for the
  first data.
* A read and a write of one register taken in the same cycle return the
  value from before the write (four times, with late responses).
* A second commit while one is pending answers SLVERR, and the following
  tile runs with the live values that were committed, strobed writes
  included.

Case files
----------

.. list-table::
   :header-rows: 1

   * - File
     - Tiles
     - Used by
   * - ``workload.hex``
     - 8
     - workload
   * - ``build_same_cell.hex``, ``build_row_scan.hex``, ``build_random.hex``,
       ``build_one_bank.hex``
     - 1 each
     - build
   * - ``build_contact.hex``
     - 2
     - build
   * - ``random_tiles.hex``
     - 6
     - paced, stall, config, reset runs
   * - ``edges.hex``
     - 11
     - edges, sticky

Review findings
---------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Runs
   * - R1, build stalls on the fine banks
     - build
   * - R2, coarse port slots and the tile budget
     - workload (``FIGURE tile_cycles``)
   * - R3, both coarse levels read directly
     - every run, bit-exact
   * - R4, shot buffer read once a pass
     - workload, paced, stall
   * - R5, back-pressure on the corrected link
     - paced, stall
   * - R6, a register set across a tile start
     - config
   * - R7, a target change between tiles
     - config
   * - R8, one-cycle sticky events
     - sticky
   * - R9, reset of one domain alone
     - reset_core, reset_cfg, reset_both
   * - R10, grid of the upright macros
     - not the bench (sign-off macro, grid and IR checks)
   * - R11, shift clock of the configuration chain
     - not the bench (scan shift simulation, timing in ``shift``)
   * - S1, tile budget at four lanes
     - workload
   * - S2, cell values at cell centres
     - edges, and every run through the case files
   * - S3, only committed sets reach the core
     - config, reset runs
   * - S4, torn copy at a configuration reset
     - reset runs
   * - S5, tiles written in columns at two-cell pitch
     - workload, build
   * - S6, clear strobe against an event
     - sticky
   * - C2, the first tile after a reset meeting a commit
     - reset_both (reload sweep)

Results
-------

All eleven runs pass on the RTL as it stands, bit-exact on every tile,
and together they take 17.8 s of simulation against the limit of 40 s. The
times are Verilator's CPU seconds with the build that sign-off uses, from
the sign-off run of the mutants below (commit 4b2fcd2 with the band against
the model on top), on a machine shared with an 8-thread layout run. The
same runs took 16.3 s without the band at commit f55524e on that machine,
and 5.6 s at commit ee5ec18 on a quieter one.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Seconds
     - Figures
   * - workload
     - pass
     - 1.3
     - ``tile_cycles`` 4,870
   * - build
     - pass
     - 1.3
     - ``build_cycles`` 1,025
   * - paced
     - pass
     - 2.4
     - ``TILE_CYCLES`` 0xFFFF after the hold
   * - stall
     - pass
     - 0.3
     -
   * - config
     - pass
     - 0.4
     -
   * - sticky
     - pass
     - 0.9
     -
   * - edges
     - pass
     - 1.4
     -
   * - reset_core
     - pass
     - 1.1
     -
   * - reset_cfg
     - pass
     - 3.2
     -
   * - reset_both
     - pass
     - 2.2
     - 1.9 s with the reload sweep (``eco/bench.sh``, RTL b75f571)
   * - reciprocal
     - pass
     - 3.2
     -

The reload sweep of reset_both fails on RTL 3144495 at H and H + 1 after
each reset alone: after ``core_rst_n`` the first tile runs with the
defaults, after ``cfg_rst_n`` with the set committed before the reset, and
``COMMIT`` still reads 1 after it. The other runs pass on that RTL.

The cycle counters read as follows against the figures they are held to.

.. list-table::
   :header-rows: 1

   * - Tile
     - ``BUILD_CYCLES``
     - Model or limit
     - ``TILE_CYCLES``
     - Model or limit
   * - workload, rows (6 tiles)
     - 521
     - 520 to 521
     - 4,739 to 4,760
     - 4,733 to 4,751, each tile 0 to 9 over
   * - workload, columns (2 tiles)
     - 521
     - 520
     - 4,868
     - 4,862
   * - one cell, row scan, contact rows
     - 521
     - 519 to 520
     - 4,712, 4,724, 4,757
     - 4,703, 4,718, 4,751
   * - contact columns
     - 521
     - 520
     - 4,868
     - 4,862
   * - first 300 shots of the row scan
     - 309
     - 306 to 310
     - 3,446
     - 3,437 (no-stall figure), within 75
   * - random positions
     - 521
     - 520
     - 6,743
     - 6,737
   * - one-bank stream
     - 1,025
     - 1,024
     - 6,413
     - 6,407
   * - FB00 revisits
     - 893
     - 518 to 1,034
     - 6,935
     - 4,683 to 10,853
   * - ``edges.hex`` (16 tiles)
     -
     -
     - 763 to 6,776
     - each tile 0 to 9 over

The figures are from the bench at commit 4b2fcd2 with the band against
the model added. The longest interval between two of the workload's last
words is 4,870 cycles, within the limit of 5,000. In the sticky run an
event taken up to one core cycle before the clear's address handshake is
cleared, and one taken on that edge or later is kept.

Mutants
~~~~~~~

At commit 14b3d6f with the shot-count timing fix of the interpolator on
top (the RTL freeze), ``signoff run signoff/pec.toml -j 3 --only
lock,design,bench,coverage,mutants`` catches 29 of the 30 mutants drawn
over all modules (26 needed) and 17 of the 20 in control logic (14
needed). The draw follows the source lines, so the prefetch survivor that
was mutant 24 at commit 14b3d6f is mutant 23 there. At commit 4b2fcd2,
with the band against the model added on top and not yet committed, the
same run caught 29 of 30 and 17 of 20 in 1,263 s with two jobs. The same draw without the band, on
the RTL of commit f55524e (which 4b2fcd2 leaves as it is), caught 28 of 30
and 16 of 20, and mutants 24, 27 and 99
survived besides the three control mutants described below. The new
three sit in the interpolator's windows or its prefetch, which decide only
when a coarse word is read and never which value a shot uses, so only the
time shows them. The mutants that earlier benches missed are caught as
follows.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - bit 8 of ``BUILD_CYCLES`` on its way to the register file
     - build, the 300-shot row scan (reads 53 instead of 309)
   * - ``TILE_CYCLES`` stopping at 0xFDFF
     - paced, the hold
   * - the pin branch of the configuration reset flag in test mode
     - edges, the commit in test mode is never loaded
   * - victim choice in the accumulator's write buffer taken from the
       wrong bank's order
     - build, the FB00 revisits (a dirty entry is replaced without its
       write-back, and a dose is one LSB off)
   * - 99, ``pec_interpolator.sv:710``, a window entry for the right-hand
       word not marked as held by its shot
     - workload and build, the band: the column tiles take 4,886 cycles
       against an estimate of 4,862, 24 over where 9 are allowed
   * - 27, ``pec_interpolator.sv:572``, the prefetch's tag compare for the
       right-hand word stuck at 1, so a right-hand word is never prefetched
     - workload and build, the band: workload tiles 0, 2 and 4 and the
       contact rows take 4,733, 4,733, 4,736 and 4,748 cycles, 3 to 9 under
       their estimates
   * - a pair flag of the updater's leading-zero count
     - reciprocal, the tile of exposures 1 to 512
   * - bit 14 of the carry row of the dose times ``s0``, inverted
       (``newton_scale_carry[14]``)
     - reciprocal, the last tile (shot 10 reads 0xFE3E instead of
       0xFE3F)
   * - bit 14 of the generate term in the first level of the carry tree
       that resolves the dose times ``s0``, stuck at 0
     - reciprocal, the last tile (shot 26 reads 0xFECE instead of
       0xFECF)

The last three rows belong to the draw as it stands since the update path
was retimed (commit 2df0b7a), which changed the mutants drawn in the
updater.

A second draw (``--seed 2``), run before the last tile of the reciprocal
run was added, catches 25 of 30 and 14 of 20 without the
reciprocal run. That run adds a carry of the Newton step's adder tree,
which only mantissas near 0xB9DE show, so the draw reaches 26 of 30. The
others it leaves only delay the first tile after a reset by one cycle
(the sequencer's choice of the next buffer while idle, the interpolator's
shot count in its start cycle), change the read registers of idle
memories, or leave registers without a reset that are loaded before
their first use.

Long carries in the updater
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The Newton stage of the updater forms the shifted dose times ``s0`` as a
carry-save pair, the product stage resolves it, and the output stage adds
the dose times ``q`` and takes the slice at 2^37. The two updater mutants
disturb that sum from bit 14 up. Inverting bit 14 of the carry row moves
the sum by 2^14, down wherever that bit is set, and the stuck generate term
loses the carry out of bit 14 in part of the carry tree wherever both rows
have bit 14 set. Such an error reaches the new dose only when bits 36:14 of
the exact sum are all zero, so that a borrow runs through 23 bits into bit
37, or all ones for a carry. In the other tiles of the run the exposure
equals the dose, so the new dose lies just below the target and its low
bits are never that close to zero, and no run reached either mutant.

The last tile of the reciprocal run is made of exposures and doses that
give such a sum. With ``n`` the position of the leading one of the
exposure, bits 36:14 are zero when ``dose * target * s1`` modulo
2^(16 + n) is below 2^(n - 7). For each exposure from 2 to 0xFFFF the
bench solves this for every such remainder with the inverse of the odd part
of ``target * s1``, and keeps the doses that are not above the exposure and
do not saturate. At the target 0xFFFF there are 215 pairs, for example an
exposure of 13,657 with a dose of 13,564, whose new dose is exactly 0xFE3F.
We checked the list against a search over every dose of every exposure,
which found the same pairs and one more whose dose lies above its exposure.
Each pair gets a cell of its own with two full-cell shots, the dose and a
filler of the exposure less the dose, so both shots see the pair's
exposure (``ETA`` is 0). Every word of the tile is compared with the
bench's reference as usual. The bench also fails if a pair it builds does
not meet the condition, which we saw once with one dose lowered by one in
a copy of the bench. The tile adds less than 0.1 s to the run (0.89 to
0.99 s before and 0.94 to 1.01 s after, three runs each).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Before
     - After
   * - 26
     - ``pec_updater.sv:454``, ``newton_scale_carry[14]`` inverted
     - survived
     - caught, reciprocal
   * - 30
     - ``pec_updater.sv:126``, bit 14 of ``a & b`` stuck at 0 in the carry
       tree of ``scale_full``
     - survived
     - caught, reciprocal
   * - 94
     - ``pec_interpolator.sv:314``, ``upd_wd_rd_en`` never reset
     - survived
     - survived
   * - 102
     - ``pec_sram_sp512x64.sv:39``, ``sb1.en`` stuck at 1 in
       ``read_issued``
     - survived
     - survived
   * - 103
     - ``pec_conv_array.sv:610``, ``cb0_en`` never reset
     - survived
     - survived
   * - all modules
     -
     - 28 of 30
     - 30 of 30
   * - control logic
     -
     - 17 of 20
     - 17 of 20

Both columns come from sign-off runs at commit ee5ec18, before and after
the last tile was added. The mutants check took 393 s and 374 s with four
jobs.

Prefetch mutant left
^^^^^^^^^^^^^^^^^^^^

Mutant 24 of commit 14b3d6f (``pec_interpolator.sv:571``), drawn as
mutant 23 (line 603, entry 0 of the ``V32`` window of CB1) after the
timing fix, inverts the fetched bit of one window entry. In the first
draw that is entry 0 of the ``V16`` window of CB0 in the prefetch's check of which words are
held. An entry 0 that is neither held by the last shot nor fetched then
counts as holding its old tag, so a word that an older shot used is not
prefetched again, and a word fetched into entry 0 may be fetched a second
time. No dose changes, because the lookup checks the entries correctly
and reads a word that is missing. The skipped word is read when its shot
heads the path, and the first read of each bank in that cycle holds
nothing, so the shot waits only when a second word of CB0 is missing as
well.

In every run of the bench the mutant gives the same cycle for every
printed event as the RTL, and the same ``TILE_CYCLES`` for all 30 tiles
held to the model. We also ran it against the RTL, one pass a tile, on
exploration stimuli that are not kept: 4,096 tiles alternating between two
positions 32 fine cells apart and 2,048 cycling through four positions 16
cells apart (the prediction finds both exactly, since it wraps at the grid
size), 153 tiles of lines, column walks, random walks and short cycles, and
1,200 random walks of 128 shots. 26 of these 7,497 tiles differ, by one or
two cycles and in both directions. That is inside the band of 3 cycles a
pass and cannot be told from a change of the model, and the coarse reads
that the mutant saves or adds are not seen at the ports, so no port test
catches it and it stays a survivor.

Control mutants left
^^^^^^^^^^^^^^^^^^^^

No test at the ports can see the three control mutants left. Sign-off's
check for mutants that change only a RAM's idle pins reached no verdict on
them, so they count as survivors.

Mutants 94 and 103 take the reset off the interpolator's WD read enable
(``upd_wd_rd_en``) and off the CB0 enable of the convolution array
(``cb0_en``). Such a register keeps loading its next value while ``rst_n``
is low. Both next values are 0 throughout a reset, because they are formed
only from registers that the reset clears (``running`` and
``interp_start`` for the first, the ``stage2`` registers, ``v16_last_2``
and the column registers for the second). Both registers therefore hold 0 from the first
core edge of the reset on, long before a reset of at least 16 core cycles
ends. Only on that first edge can a value from before the reset still reach
the memory, and then it makes at most one read, since ``cb0_we`` and the WD
write port keep their resets. The read leaves the memory as it was, and
its word lands in the read register. The accumulator and the interpolator
take WD and coarse words only in the cycle that their own request pipeline
marks (``read_pipe2``, ``read_landing``, ``coarse_dest_land``), and the
convolution array uses only words that its column pass has read. The reset
clears all of these, so the word is never used.

Mutant 102 lets the read register of SB1 load in every cycle without a
write instead of only after a read. The accumulator and the interpolator
take a shot word only in the cycle right after the edge that loads their
own read, and the original register loads on that edge as well, so both
see the same word.

Limits of the bench
-------------------

* The bench sees only the ports, so it cannot tell in which core cycle a
  clear acts. The sticky run shows that the outcome of event against clear
  changes once, in order, near the write, but a clear that lasted two
  core cycles would only move that point by one cycle.
* Only tiles run alone with a ready receiver are held to the model: the
  workload, the build cases, ``random_tiles.hex`` in the build run and
  ``edges.hex``. The model has no back-pressure from the output receiver,
  and the scattered tiles that the bench makes itself have no estimate, so
  a change that costs only those tiles time is not caught.
* Where the specification is silent the model follows the RTL's own
  choices (the write buffers' victim, eager write-back, the prefetch's
  prediction two shots ahead), so it checks the schedule as a whole and not
  those choices.
* The band against the model has no margin over what the RTL measures. A
  change of the schedule that moves a tile by a cycle fails the workload,
  build or edges run, which is intended, and the model is then to be
  brought up to date rather than the band widened.
* ``BUILD_CYCLES`` cannot reach 0xFFFF, since a build takes at most
  ``2N + 10`` cycles, so only the stop of ``TILE_CYCLES`` is exercised.
* Scan shifting is not exercised. ``scan_en`` and the scan inputs are held
  at zero, and ``test_mode`` is high only in the last part of the edges
  run. The scan shift simulation below covers the stitched chains.
* The sweep of reset points is fixed in core cycles around the last shot
  of a short tile. It covers the commit, the load toggle and the clear
  toggle of that tile, but not every cycle of a long tile.

Scan, reset, schedule and clock checks
--------------------------------------

Four scripts check what neither the bench nor sign-off looks at. Each
prints one verdict line and returns non-zero when it fails, and each has a
bad input in ``tests/cases`` that it must reject.

Scan shift
~~~~~~~~~~

``scripts/scan_shift.sh`` takes a placed or routed database (``PEC_ODB``,
by default ``build/pec/placed.odb``). OpenROAD first walks every chain back
from its scan-out port along the ``SCD`` pins, through buffers, delay cells
and inverters, and counts its registers. It also checks that every scan
register lies on exactly one chain and that the eight core chains differ by
at most 1% in length, since the longest chain sets the shift time. It then
writes the netlist without supply or physical-only cells, and Icarus
simulates it with the PDK's cell models and port-only SRAMs.

The testbench holds both resets inactive, ``test_mode`` and ``scan_en``
high, and drives both clock pins with one 40 ns waveform. It shifts an
independent pseudo-random stream into all nine chains at once for the
longest chain's length plus 32 cycles, and every scan output must show its
own input delayed by exactly its chain length, with no unknown bit, from the
first bit that can arrive. Icarus lets a register behind a clock buffer take
its neighbour's new value in the same time step, so the script gives the
register outputs of its copy of the cell models a delay of 0.1 ns.

On the placed database of ``make ci`` at commit 22aac0d the check passes.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Registers
     - Bits compared
     - Result
   * - ``scan_out[0]`` to ``scan_out[6]``
     - ``core_clk``
     - 1,426 each
     - 32 each
     - pass
   * - ``scan_out[7]``
     - ``core_clk``
     - 1,419
     - 39
     - pass
   * - ``scan_cfg_out``
     - ``cfg_clk``
     - 326
     - 1,132
     - pass

All 11,727 scan registers are on a chain. The core chains spread by 7
registers. The configuration chain holds every register of its domain and
cannot be longer without mixing clocks, so it shifts out long before the
core chains. The run takes 5 to 7 minutes, most of it in Icarus.

The bad input ``tests/cases/scan_tied_si.tcl`` (``PEC_EDIT``) ties the scan
input of the 700th register of core chain 3 low in memory. The trace then
stops at the tie cell, with 727 registers on chain 3 and 699 off every
chain, and the simulation fails ``scan_out[3]`` alone, with 346 of 731 bits
wrong (commit 22aac0d).

Unknown outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/reset_xcheck.sh`` runs the RTL in Icarus with four-state values.
Icarus cannot read every construct of the RTL (packed arrays as
parameters), so Yosys elaborates it first with ``read_slang`` and ``proc``
and no optimisation, and the PDK's clock gate and SRAM models complete it.
Every input starts unknown, and so do all registers and memories. After
four core cycles both resets are asserted for the specification's minimum
of 16 core cycles with idle inputs and both clocks running, and are then
released together. For 50 core cycles after the release every control
output is sampled just before each rising edge and must be 0 or 1.

The control outputs are the handshake and response outputs of the
interface description: ``shot_in_ready``, ``shot_out_valid``,
``shot_out_last``, ``axil_awready``, ``axil_wready``, ``axil_bvalid``,
``axil_bresp``, ``axil_arready``, ``axil_rvalid`` and ``axil_rresp``.
``axil_rdata`` is checked too, because its reset value is stated.
``shot_out_data`` is undefined until its first valid word, and ``scan_out``
and ``scan_cfg_out`` carry shift data, so they are left out.

Every output is known in all 50 cycles, and the run takes about 30 s. The
bad input ``tests/cases/xcheck_lost_reset.sh`` removes the reset of
``axil_bvalid`` from a copy of the RTL, and the check then finds that
output unknown in all 50 cycles.

Schedule
~~~~~~~~

``scripts/schedule_check.sh`` builds the top-level testbench in Verilator
with two monitors bound into the RTL, and runs its workload and build runs.
The update path monitor follows every shot from its shot buffer read
request (``upd_sb_en``, cycle 0) through its departure from the head to its
WD write request or its handover to the streamer, in order, and checks the
WD address. The word lands in cycle 2, and a shot leaves the head then
unless its own extra coarse reads, or a held shot ahead of it, keep it
waiting. Nothing behind the head stops. The check requires, for every
shot, a departure no earlier than cycle 2, the write or handover exactly 12
cycles after the departure, a path of exactly 14 cycles once the wait is
taken off, and at most 14 cycles from the read request with the wait, as
the requirements fix it. The deposit monitor requires that a shot into the
fine cell of the shot taken in the previous cycle is taken at once, and
that each such deposit adds its amount to the forwarded result of the one
before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Required
     - Measured
   * - path less the wait at the head
     - 14
     - 14 for every shot
   * - departure to write or handover
     - 12
     - 12 for every shot
   * - read request to write or handover, workload
     - at most 14
     - 14 for 10,857 of 12,288 shots, 15 for 1,335, 16 for 96
   * - read request to write or handover, build run
     - at most 14
     - 14 for 7,473 of 11,652 shots, 15 to 22 for the rest
   * - same-cell shots taken back to back, build run
     - no stall
     - 1,533, longest run 512 shots in 512 cycles, no stall
   * - forwarded same-cell sums
     - all exact
     - 1,533 of 1,533

The check fails on the shots that wait at the head. No shot waits in a
queue behind a head that moves, and the first shot of a pass makes its
coarse reads before its word lands, so a shot is late only when a second
word of one coarse bank is missing as it lands, or when it was read while
such a shot was held. A shot's position is known only in cycle 2, so its
own reads cannot start earlier unless the prefetch predicted them. In the
workload the late shots are the first shot of each row of a row tile, and
in the column tiles the shots of the columns whose reads exceed one a bank
a shot (columns 8, 14, 16, 24 and 30) and of a few column starts, each
with the two shots read behind it. The build run adds scattered shots, whose
reads no prediction finds, and these wait up to 8 cycles. The wait is
counted in the interpolation stalls of the cycle budget.

The run takes about 4 minutes, most of it in the Verilator build. The bad
input is the plusarg ``+update_cycles=13`` (``PEC_SCHEDULE_ARGS``), which
must fail.

Clock trees
~~~~~~~~~~~

``scripts/clock_check.tcl`` holds both trees to the clock figures of the
specification (Clocking). It reads the database with the tree built
(``PEC_ODB``) at the slow corner with the functional constraints and
propagated clocks, and takes wire parasitics from a SPEF file
(``PEC_SPEF``) or, without one, estimates them from placement. For each
clock it collects the clock pin arrival of every register, and gives the
mean insertion delay, the spread from the earliest to the latest register
and the offset between the two means. For each SRAM it follows every output
through repair buffers to the registers that capture it, and compares the
macro's clock pin with the mean arrival of those read registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Tree of run cts_2 (placement estimate)
   * - ``core_clk`` insertion, min / mean / max
     - mean 4.0 ns
     - 3.103 / 3.316 / 3.636 ns (11,401 registers)
   * - ``core_clk`` spread
     - 1.0 ns
     - 0.533 ns
   * - ``cfg_clk`` insertion, min / mean / max
     - mean 4.0 ns
     - 3.247 / 3.378 / 3.718 ns (326 registers)
   * - ``cfg_clk`` spread
     - 1.0 ns
     - 0.471 ns
   * - ``cfg_clk`` mean against ``core_clk`` mean
     - 0.25 ns
     - +0.062 ns
   * - SRAM clock pin against its read registers
     - 0.5 ns
     - 0.296 ns at most (CB1), 64 or 16 registers each

The figures are from ``build/p8/cts.odb`` at commit ee5ec18 (the same
tree as run cts_2 at commit 1abf457, which the rebuild repeated exactly).
The bad input ``tests/cases/clock_late_sram.tcl`` (``PEC_EDIT``) puts three
delay cells in front of SB0's clock pin, and the check then fails with SB0
clocked 2.757 ns after its read registers. ``make clock-check`` runs both on
the tree stage, and ``make signoff`` runs the check again on the final
database with the slow corner's extracted parasitics.

On the routed block of run route_4, with sign-off's slow-corner parasitics,
the insertion delays are 2.997 ns (core_clk, spread 0.690 ns) and 2.774 ns
(cfg_clk, spread 0.592 ns), 0.224 ns apart, which passes. CB1 and FB10 fail,
clocked 0.572 and 0.571 ns after their read registers. Those registers hang
behind the read clock gates on a 2 mm leaf net. After the tree, with the
placement estimate, the same pairs were 0.296 and 0.103 ns apart. The miss
is listed in ``signoff/pending``.

Coverage
~~~~~~~~

The sign-off run given under Mutants, with the eleven runs, reaches
99.7% of lines (1,580 of 1,585) and 99.6% of branches (529 of 531) on the
frozen RTL, and reached 1,562 of 1,567 lines and 523 of 525 branches at
commit 4b2fcd2 with the band against the model on top. The two branches
not reached, and the five lines under them, are the default arm of the
sequencer's state case and, in the interpolator's lookup, a shot taken
from the queue while no shot is looked up, which the runs never reach
because every shot is looked up as it lands.

Update path unit bench
----------------------

``tb/unit/update_tb.sv`` tests ``pec_update_path`` on its own, against
behavioural memories that answer with the latency of the macros and their
read registers. ``tb/unit/update_ref.py`` writes the runs and their
expected results, and ``tb/unit/run_update.sh`` lints the unit, builds the
bench in Verilator and Icarus and runs it for each seed in
``UPDATE_SEEDS`` (1 2 3 by default). Each run pulses ``build_start`` with
``shot_count`` held, makes the build's shot buffer reads from shot 0 on
and then pulses ``interp_start``, as the sequencer does. Every new dose
written to WD and every word on the output link is compared with the
reference, and so are the request bundles, the order of the SB and WD
accesses, the saturation events and the 12 cycles from a shot's departure
to its write. One last pass is cut by a reset while words wait in the
streamer, and the first run is repeated right after that reset.

The script computes the interpolated levels and the new dose from the
specification, and on every call checks them against the reference model
at 3,000 random positions and 90,000 exposures. The interpolation cycles
(``interp_start`` to ``interp_done``) and the coarse reads of each bank
are taken from the model's ``interpolation_schedule``, the cycle-by-cycle
schedule with the prefetch that the top-level bench is held to, so there
is one copy of it. Every run with a ready receiver must match both
figures exactly.

A receiver that stalls holds the head in the last pass and moves the
prefetch with it, and the model has no back-pressure. The three runs with
such a receiver (paced, random and a stalling row scan) are held only to a
lower bound on the coarse reads, which counts a word unless the shot looked
up before used it. A prefetch can replace such a read but never save one,
because a lookup finds only the words of the shot looked up before it and
those prefetched since. To see that these runs still follow the schedule,
we fed the cycles in which the RTL held the head (``depart_allowed`` low)
into a copy of the model. It then gave the RTL's cycles and reads in all 24
stalled runs of seeds 1 to 8. That copy is not kept.

The bad input at the end of ``run_update.sh`` is a reference written with
``--skew 1``, which moves every expected cycle count and coarse read count
by one. The bench must then fail with both kinds of error.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Verilator, seeds 1 to 8, 18 runs each
     - pass, no error
   * - Icarus, seed 1
     - pass
   * - ``--skew 1``, seed 1
     - fail, 30 errors (both figures of the 15 runs with a ready receiver)
   * - lower bound raised above the reads of the stalled runs, seed 1
     - fail, 3 errors (a one-off stimulus, not kept)

Before the script took its schedule from the model, it expected the cycles
and coarse reads of the schedule without the prefetch, and the bench
failed with 30 errors a seed. ``run_update.sh`` is not part of ``make ci``
or of sign-off. With the three default seeds it takes about 3 minutes, of
which the Icarus run takes 2.5 minutes and the Verilator build 40 s, and
each further seed adds about 2 s.

Configuration unit bench
------------------------

``tb/unit/config_tb.sv`` tests ``pec_regfile`` and ``pec_core_config``
together. The bench drives the AXI4-Lite port, and drives the tile start,
the events and the counters as the sequencer and the units would.
``tb/unit/run_config.sh`` builds it in Verilator and runs it from random
start states for each seed in ``CONFIG_SEEDS`` (1 2 3 4 by default), then
once in Icarus. ``CONFIG_RTL`` names another RTL folder and ``CONFIG_OUT``
another output folder. ``make config-unit`` runs seeds 1 and 2 and the bad
input below, and is part of ``make ci``.

Besides the register map, the commit, the sticky bits and each reset
alone, the bench has a test of a ``cfg_rst_n`` that the configuration
domain sees only in part at one ``cfg_clk`` edge E (Resets in the
specification). Zero-delay simulation resets every flop at once, so the
bench models the skew. The pin falls 0.25 ns before the edge, and the early
live bytes and ``PASSES`` are forced to their defaults at once. The
register file's reset synchroniser is held for 1.25 ns, which keeps the
AXI slave and the late bytes out of reset until 1 ns after the edge. The
seed decides which bytes are late, except that the low byte of ``ETA`` is
always early and its high byte always late. The core's synchroniser can
also see the pin one core cycle late, through a copy of the pin that the
bench connects to it. Icarus merges a module's input port with the net
that drives it, so a force on ``regfile.axil.rst_n`` or on the core's pin
input would hold the pin itself. The bench therefore forces only
variables.

Each trial commits a set that differs from the defaults in every byte
(``PASSES`` = 1) while the core holds a third such set. The commit's
handshake is at E, and the reset meets E or E + 2. One tile start pulse
begins at E + 0 to E + 9, with the core's flag early or late, once through
``pending`` and once as the first tile after a core reset, 80 trials in
all. After the tile start the shadow registers must hold one whole set:
the core's own, the new one or the defaults. A torn set is reported as
such. After the reset every register must read its default, and the next
tile start must load the defaults. In eight more trials a write of 1 to
``NOLAST`` or ``SAT`` has its handshake at E. When the reset meets E the
write's response is lost, and when it meets E + 2 the response completes
and the bit must clear. The other sticky bit must stay set, and a later
clear must work.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - as it stands, Verilator seeds 1 to 4 and Icarus
     - pass. Tiles ran with the core's own set 47 times and with the
       defaults 33 times, and 40 trials captured a torn committed set that
       no tile loaded. No clear with a lost response took effect.
   * - commit 035f601, before the settling fix
     - fail in both simulators, 6 torn sets. The reset met the handshake
       edge, and the tile started at E + 0, or at E + 1 with the core's
       flag late, through ``pending`` and after a core reset. All four
       clears with a lost response took effect.
   * - ``tests/cases/config_no_settling.patch``, the load without
       ``!settling``
     - fail, 6 torn sets with the reset at E + 2 and the tile start at
       E + 2, or at E + 3 with the core's flag late

The script takes about 35 s with four seeds, most of it in the Verilator
build, and ``make config-unit`` 65 to 80 s.
