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

The estimate runs the schedule of the specification's Tile schedule
section cycle by cycle, with the shot queue, the write buffers and the
update path's lookahead as its Interpolate and update section describes
them. It gives the ``BUILD_CYCLES`` and ``TILE_CYCLES`` that the RTL
reports. The testbench holds every tile of a case file to both figures
exactly, and all 36 tiles of the case files agree.

Each phase starts with a one-cycle start pulse and ends with a one-cycle
done pulse, and the sequencer raises the next start in the cycle after a
done. The counters run from the start pulse up to the end cycle, as the
interface description defines them. Shot positions do not change between
passes, so every pass of a tile has the same schedule.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - ``tile_start`` to the first ``build_start``
     - 1
   * - build, ``build_start`` to ``build_done``
     - simulated, N + 9 in writing order
   * - ``build_done`` to ``coarse_start``
     - 1
   * - reduce and column filter, ``coarse_start`` to ``coarse_done``
     - 527
   * - ``coarse_done`` to ``interp_start``
     - 1
   * - interpolate, ``interp_start`` to ``interp_done``
     - simulated, N + 4 + interpolation stalls
   * - ``interp_done`` to the next ``build_start``
     - 1, or 12 in a tile of fewer than 16 shots
   * - drain, last ``interp_done`` to the tile's end
     - 11

The drain follows from the update path. ``interp_done`` comes two cycles
after the last shot leaves the head, its WD write or hand-over 12 cycles
after it leaves, and the path reads empty one cycle later. In a tile of
fewer than 16 shots every pass waits for that empty path before the next
build. A tile of 512 shots in one cell, for example, takes
1 + 3 x (521 + 1 + 527 + 1 + 516) + 2 + 11 = 4,712 cycles.

The reduce and the column filter do not depend on the shots. The column
filter makes its first read request in the last cycle of the reduce, and
``coarse_done`` comes with the write of the last ``V16`` word.

Build
~~~~~

The build is simulated at the shot queue and the four write buffers, as
the RTL's accumulator runs it. The read of shot 0 is requested in the
cycle after ``build_start``, and each word lands two cycles after its
request in a queue of five words. A read is requested only while every
read in flight still finds a place in the queue. The queue head is looked
up in its bank's buffer. A hit adds into its entry. A miss takes the least
recently used entry that none of the three deposit stages holds, and a
dirty entry only when the word needs no read, because its write-back then
takes the port in the same cycle. When no entry qualifies the head waits,
which is a build stall. In every cycle in which a bank is not read, its
least recently used dirty entry that no deposit stage holds is written
back. ``build_done`` follows the first cycle with no shot in flight and no
dirty entry.

In writing order the last shot is taken in cycle N + 3, its deposit lands
in cycle N + 6 and its entry is written back in cycle N + 7, so the build
takes N + 9 cycles, as the specification's Build section states. An
earlier rule that wrote an entry back only once three were held would leave
two or three dirty entries at the end, and on scattered streams its stalls
differ by a few (502 against 504 a pass on ``build_one_bank``).

Interpolation
~~~~~~~~~~~~~

The update path's head is simulated with its lookahead. Cycle 0 is
``interp_start``. Shot 0 is looked up then, at the position that the build
read, and its own word lands in cycle 3.

* A shot buffer read is requested while at most two shots are ahead of it
  (queued or in flight), or three when the head leaves in the same cycle.
  The word lands three cycles later.
* One shot is looked up a cycle. That is the head, once its word has
  landed, or, behind a head that waits, the next shot once it has landed.
  While the word of shot 0 is in flight, no second shot is looked up.
* Each level and bank has four entries. A word that an entry of the last
  shot looked up or a prefetched entry holds costs no read. A missing word
  takes a free entry, and a second one the next free entry or else a
  prefetched one. The lookup makes these entries the new shot's own and
  drops every other prefetched word.
* Each coarse bank gives one read a cycle, to the head's missing words
  first (``V32`` before ``V16``, left before right) and then to the next
  shot's. The head leaves in the cycle in which its word is present and its
  last read is made.
* A bank cycle that neither uses goes to the prefetch, while no next shot
  is looked up and some shot is still to be looked up. It reads one word of
  the predicted position into the first free entry of its level and bank,
  if no entry holds the word and another entry stays free. The prediction
  is the last shot looked up plus the step from the one before, and one
  step further in a cycle that looks a shot up. The first shot of a pass
  predicts no move.
* The last shot's departure clears every entry, and ``interp_done`` comes
  two cycles later.

Down a column at a 2-cell pitch, each shot needs a new ``V32`` row and
every second shot a new ``V16`` row, in CB0 and CB1 by turns. The
prefetch reads the next row in the bank that the shot before it leaves
free. A new row costs two words where the neighbourhood straddles a word
boundary. Columns 8 and 24 straddle at the 32x32 level and need 40 reads a
bank, column 16 at both levels and needs 48, and columns 14 and 30 at the
16x16 level and need 32. A column tile of the workload stalls 52 cycles a
pass. The row tiles stall at the first shot of a row, whose words the
prediction does not see, 9 to 16 cycles a pass.

The header word ``h4`` of each tile in a case file carries the build
cycles (the definition of ``BUILD_CYCLES``, equal in every pass), the tile
estimate and the interpolation stalls summed over the passes.

Estimates of the cases
~~~~~~~~~~~~~~~~~~~~~~

Every figure below is also what the bench measured on the RTL.

.. list-table::
   :header-rows: 1

   * - Case
     - Tiles
     - Longest tile (cycles)
     - Interpolation stalls a pass
   * - workload, row tiles
     - 6
     - 4,760
     - 9 to 16
   * - workload, column tiles
     - 2
     - 4,868
     - 52
   * - build_same_cell
     - 1
     - 4,712
     - 0
   * - build_row_scan
     - 1
     - 4,724
     - 4
   * - build_contact (rows, columns)
     - 2
     - 4,757 and 4,868
     - 15 and 52
   * - build_random
     - 1
     - 6,743
     - 677
   * - build_one_bank
     - 1
     - 6,413
     - 63
   * - random_tiles (512 shots, 2 passes)
     - 6
     - 4,545
     - 700
   * - edges (512 scattered shots)
     - 16
     - 6,776
     - 687

Every workload tile stays under the 5,000-cycle limit, the column tiles
by 132 cycles. The scattered tiles are bound by the coarse reads, as the
specification's worst cases expect, and ``build_one_bank`` by its build
of 1,025 cycles a pass.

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
