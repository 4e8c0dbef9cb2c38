Reference model
===============

The reference model (``model/pec_model.py``) computes exactly what the
Function section of the Reutlingen-PEC specification defines, on plain
Python integers with no floating point anywhere in the datapath. The
testbench compares the RTL with it bit for bit, and the unit benches use
its intermediate values. Beside the function, it estimates the cycles of
every tile from the rules of the Tile schedule section, which we use to
budget the tile against the 5,000-cycle limit.

Function
--------

``correct_tile(shots, config)`` takes up to 512 shot words (or ``Shot``
objects) and a ``Config`` holding the committed register set. It runs
``passes`` passes. Pass 1 takes each dose from its shot word and every
later pass takes the new dose of the pass before. Each pass deposits the
shots into the fine grid, reduces it to the 32x32 and 16x16 levels, filters
both by rows and then by columns, interpolates all three levels at each
shot centre with zero outside the grid, forms the exposure and computes the
new dose through the table-seeded reciprocal with one Newton step. It
returns the output words (the input words with the last pass's dose) and a
dictionary ``info``.

.. list-table::
   :header-rows: 1

   * - Key
     - Contents
   * - ``sat``
     - true when any new dose of any pass exceeded 0xFFFF before ``sat16``
   * - ``passes``
     - one dictionary per pass: ``dose`` (input doses), ``q``, ``F``,
       ``L32``, ``L16``, ``H32``, ``V32``, ``H16``, ``V16`` (grids as lists
       of rows), ``I_f``, ``I_32``, ``I_16``, ``B``, ``E``, ``raw`` (new
       dose before ``sat16``) and ``new_dose``, per shot in arrival order
   * - ``cycles``
     - the cycle estimate described below

The smaller functions (``deposit``, ``reduce_level``, ``filter_rows``,
``filter_columns``, ``interpolate``, ``reciprocal``, ``fine_location``,
``coarse_location``) can be called directly from a unit bench.

For debugging a unit, the model prints one pass of one tile of a case file
in the memory word layouts of the specification::

   python3 model/pec_model.py dump tests/cases/edges.hex 0 1 F V32 shots

``F`` is printed as bank, word address, 64-bit word and valid bit for all
four fine banks. ``L32``, ``L16``, ``H32``, ``V32``, ``H16`` and ``V16``
are printed as coarse words (bank, address, word), so ``H32`` and ``V32``
show what CB0 and CB1 hold before and after the column filter. The
``shots`` section lists each shot with its dose, ``q``, the three
interpolated values, ``B``, ``E`` and the new dose, all in hex. Tiles count
from 0 and passes from 1.

Cycle estimate
--------------

The estimate is built from the phase lengths of the specification's cycle
budget. It follows the port-slot rules but not the RTL's pipeline, so it is
a budget figure and the RTL may differ from it by a few cycles a phase.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
   * - build
     - N + build stalls + 6
   * - flush
     - largest number of entries left in one write buffer (0 to 4)
   * - reduce with both 16x16 passes and the 32x32 row pass
     - 264
   * - column filter with the last ``V16`` writes
     - 264
   * - interpolate and update
     - N + interpolation stalls + 4
   * - path drain
     - 14, once a tile, and after every pass in a tile of fewer than 16
       shots

A tile takes the first five rows once for each pass, plus the drains.
Shot positions do not change between passes, so every pass of a tile has
the same schedule. A row tile of the workload, with 9 to 15 interpolation
stalls a pass and a flush of two or three entries, comes to 4,733 to 4,751
cycles. In a tile of fewer than 16 shots the next build would read WD
before the last new doses are written, so the model lets every pass wait
for the path to empty.

Build
~~~~~

The build is simulated cycle by cycle at the four merging write buffers.
A shot whose word is in its bank's buffer adds into it. Otherwise it takes
a new entry, zero-filled when the word's valid bit is clear and read from
the bank when it is set. A read and a write-back never share a bank cycle.
When a read is needed and the buffer is full, the oldest entry is written
back first, which costs one stall cycle. A zero-filled entry can replace
the oldest entry in the same cycle, because the bank is not read then.
All other write-backs follow the specification's rule. Once three or more
entries are held, the oldest one goes back in a cycle with no access to
its bank, so one entry is normally free. It waits until its read data has
merged, three cycles after the read is issued. The model also keeps an
entry back in a cycle in which a shot adds into it, which changes none of
the cases. With this rule the workload's builds run without stalls.
Writing back only when the buffer is full would cost up to 16 stalls a
pass on three of its row tiles.

Column filter
~~~~~~~~~~~~~

The column filter reads ``H32`` row ``R`` of a group in cycle ``R`` from
``CB{R & 1}`` and writes it back seven cycles later, so both banks are busy
from cycle 7 to cycle 255 and each has one free cycle in two at the head
and in the tail. The model lets the 16x16 column lane give ``V16`` rows 14
and 15 one cell a cycle from the first cycle of the phase, and writes each
word in the first free cycle of its bank once the word is complete. Row 14
goes to CB0 in cycles 5, 256, 258 and 260. The words of row 15 are
complete from cycle 20 on, after the head, and CB1 is free in cycles 257,
259 and 261 of the tail, so the last word takes cycle 263 and the phase
264 cycles, one more than the 256 + 7 of the ``H32`` pass alone.

Interpolation
~~~~~~~~~~~~~

The coarse reads are modelled as slots of the two coarse banks, each of
which gives one read a cycle, handed out in shot order. Cycle 0 is the
cycle in which the word of shot 0 lands. For each level and bank a shot
needs the one or two words that cover its 2x2 neighbourhood, and none for
cells outside the level. A word that the shot before it also needs is held
already and costs no read.

A shot's buffer read is decided once at most two shots are left ahead of
it, which is in the cycle in which the shot three places before it is
used, and its word lands three cycles after that decision. It is looked up
when it lands and the shot two places before it has been used. Shot 0 is
looked up three cycles before it lands, from the first cycle of the phase.
From the cycle in which the shot before it heads the path until its own
lookup, the words at its predicted cell (the cell of the shot before it
plus the step from the shot two places before) take free slots of their
bank, and those that it needs cost it no read. Each level and bank holds
four words, and a prefetch keeps the words of the head and of the shot
before it and leaves one entry free, so a shot whose predecessor holds two
words of a level and bank gets at most one prefetched word there. Its other
reads take slots from its lookup on. A shot is used in the cycle
after the shot before it, in its landing cycle at the earliest, or later
while one of its reads is still missing. A read in the use cycle is in
time. The stalls of a phase are the cycles by which the last shot is used
after cycle N - 1.

The specification does not say what the prefetch predicts in the cycle
in which the shot before is looked up, or whether a word prefetched for one
shot still serves the next. The model predicts from the two shots before,
and credits a prefetched word only to the shot that it was read for. On
the 30 tiles that the bench holds to the model, the RTL's shots leave the
head in the model's cycles in 27 tiles. Workload tiles 2 and 4 leave one
cycle a pass earlier, at the first shot of a row, and tile 6 one cycle a
pass later.

The estimate does not count the cycle that the sequencer takes between a
phase's done pulse and the next start, and its flush is the number of
entries left, which the RTL exceeds by up to two cycles. For these reasons
the RTL's tiles take 0 to 9 cycles more than estimated here (4,868
against 4,862 for the column tiles of the workload).

The column tiles of the workload show how the slots fill. Going down a
column at a 2-cell pitch, each shot needs a new 32x32 row and every second
shot a new 16x16 row, in CB0 and CB1 by turns. The prediction reads the
next row in the bank that the shot before it leaves free. A new row costs
two words where the neighbourhood straddles a word boundary. Columns 8 and
24 straddle at the 32x32 level and need 40 reads a bank, column 16
straddles at both levels and needs 48, and columns 14 and 30 straddle at
the 16x16 level and need 32. With only one shot of warning, column 16
stalls 16 cycles and the other four 8 each, and a column tile stalls 52
cycles a pass with the second shot and the starts of columns 10, 18 and
26. The row tiles stall once a row, at the
first shot, whose words of both levels the prediction does not see.

The header word ``h4`` of each tile in a case file carries the build
cycles with the flush included (the definition of ``BUILD_CYCLES``), the
tile estimate and the interpolation stalls summed over the passes.

Estimates of the cases
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Tiles
     - Longest tile (cycles)
     - Interpolation stalls a pass
   * - workload, row tiles
     - 6
     - 4,751
     - 9 to 15
   * - workload, column tiles
     - 2
     - 4,862
     - 52
   * - build_same_cell
     - 1
     - 4,703
     - 0
   * - build_row_scan
     - 1
     - 4,718
     - 4
   * - build_contact (rows, columns)
     - 2
     - 4,751 and 4,862
     - 15 and 52
   * - build_random
     - 1
     - 6,737
     - 677
   * - build_one_bank
     - 1
     - 6,407
     - 63
   * - random_tiles (512 shots, 2 passes)
     - 6
     - 4,542
     - 700
   * - edges (512 scattered shots)
     - 11
     - 6,767
     - 687

Every workload tile stays under the 5,000-cycle limit, the column tiles
by 138 cycles. The scattered tiles are bound by the coarse reads, as the
specification's worst cases expect, and ``build_one_bank`` by its build
of 1,024 cycles a pass.

Case files
----------

``model/gen_cases.py`` writes every case file in ``tests/cases`` from fixed
seeds and prints the estimate of each tile::

   python3 model/gen_cases.py
   python3 model/gen_cases.py --out build/model/cases

The files are committed. After any change to the model or the generator
they must be regenerated and committed together with it. The checks of the
model, including one that regenerates the cases into a temporary folder and
compares them with the committed files, run with::

   python3 -m pytest -q tests/test_model.py

Each file holds, after its comment line, the tile count and then for each
tile five header words, the N input shot words and the N expected output
words.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - ``h0``
     - [9:0], [17:16], [20], [24]
     - N, passes, shot 512 sent without ``shot_in_last``, SAT expected
   * - ``h1``
     - [63:48], [47:32], [31:16]
     - ``eta``, ``k16``, ``target``
   * - ``h2``
     - [63:48], [47:32], [31:16]
     - ``tap32_0``, ``tap32_1``, ``tap32_2``
   * - ``h3``
     - [63:48], [47:32], [31:16]
     - ``tap16_0``, ``tap16_1``, ``tap16_2``
   * - ``h4``
     - [15:0], [31:16], [47:32], [63:48]
     - build cycles of pass 1, worst build cycles over the passes, tile
       estimate, interpolation stalls over all passes

.. list-table::
   :header-rows: 1

   * - File
     - Tiles
     - Contents
   * - ``workload.hex``
     - 8
     - 512-shot tiles in writing order, six along rows with mixed pitch,
       size and dose, and two contact arrays written down columns at a
       2-cell pitch, default configuration
   * - ``build_same_cell.hex``
     - 1
     - 512 small shots in one cell
   * - ``build_row_scan.hex``
     - 1
     - eight rows of 64 shots at a 1-cell pitch
   * - ``build_contact.hex``
     - 2
     - contact array at a 2-cell pitch, written along rows and down columns
   * - ``build_random.hex``
     - 1
     - 512 random positions
   * - ``build_one_bank.hex``
     - 1
     - 512 shots cycling through eight words of FB00
   * - ``random_tiles.hex``
     - 6
     - random N, positions, sizes, doses, flags, passes and configuration
   * - ``edges.hex``
     - 16
     - one shot, positions at the grid edges and corners, zero doses,
       saturation of cells, filter and dose, 512 shots without last, one
       and two passes, target 0, all taps zero, a zero-area shot alone, a
       zero-area shot far from the only other shot, and five tiles for the
       update path's schedule (design review U1 to U5)

The workload doses lie between 0x3000 and 0x5000 and the shot sizes
mostly between 0.5 and 4 cells. No new dose saturates there, and in the
third pass the exposure at every shot is between 0x670 and 0xAF9 against
the target of 0x800. The largest file (``workload.hex``) holds 8,233 words
after its comment line.
