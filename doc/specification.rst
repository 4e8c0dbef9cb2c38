Reutlingen-PEC specification
============================

The block corrects the dose of every shot of a variable-shaped-beam mask
writer, one tile of up to 512 shots at a time. Each pass builds a density
map of the tile from the current doses, blurs the two coarse levels of the
map with the backscatter kernel, reads the exposure back at every shot and
rescales that shot's dose. A tile normally takes three passes. The block is
one flat level, ``pec``, in IHP SG13G2 with nine SRAMs. The core clock runs
at 120 MHz (8.333 ns) and the configuration clock at 60 MHz.

This document is the reference for the RTL, the reference model
(``model/pec_model.py``) and the testbench. Every number that verification
needs is given here once. Ports, registers and the behaviour seen at them
are in the interface description.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - shot loader
     - ``pec_loader``
     - takes shots from ``shot_in_*`` into the idle shot buffer, counts the tile
   * - density accumulator
     - ``pec_accumulator``
     - deposits each shot into its fine cell, with valid bits and a merging
       write buffer per fine bank
   * - reducer
     - ``pec_reducer``
     - sums 2x2 fine cells into the 32x32 level and 2x2 of those into the
       16x16 level, feeding the first filter pass on the fly
   * - convolution array
     - ``pec_conv_array``, ``pec_conv_lane``
     - LANES five-tap lanes for both passes of the 32x32 level, and a row
       lane and a column lane of their own for the 16x16 level
   * - bilinear interpolator
     - ``pec_interpolator``
     - reads the 2x2 neighbourhood of every level at the shot position
   * - dose updater
     - ``pec_updater``
     - exposure sum, table-seeded reciprocal with one Newton step, new dose
   * - output streamer
     - ``pec_streamer``
     - shot word with its corrected dose on ``shot_out_*``, with a skid buffer
   * - sequencer
     - ``pec_sequencer``
     - orders the phases and passes, ping-pong control, tile start and
       shadow copy
   * - configuration
     - ``pec_axil``, ``pec_regfile``
     - AXI4-Lite slave, register file, committed set, status crossing

Wrappers: ``pec_sram_sp512x64``, ``pec_sram_sp256x64``, ``pec_sram_dp512x16``,
``pec_clock_gate`` (``sg13g2_slgcp_1``) and ``pec_reset_sync``.

Number formats
--------------

Shot word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 63:52
     - ``x``
     - unsigned, fine-cell units, 6 integer and 6 fraction bits
   * - 51:40
     - ``y``
     - as ``x``
   * - 39:30
     - ``w`` (width)
     - unsigned, 1/64 cell
   * - 29:20
     - ``h`` (height)
     - unsigned, 1/64 cell
   * - 19:4
     - ``dose``
     - unsigned, 1.0 = 0x4000
   * - 3:0
     - ``flags``
     - passed through unchanged

``x`` and ``y`` give the shot centre. The output word equals the input word
except for the dose field. A tile holds 1 to 512 shots, numbered from 0 in
arrival order.

Grid values
~~~~~~~~~~~

Every grid cell holds an unsigned 16-bit density. A cell covered fully by
shots of dose 1.0 reads 0x1000. A cell value sits at the centre of its cell,
so fine cell ``(r, c)`` has its value at ``(c + 0.5, r + 0.5)`` in fine-cell
units. Cells outside the grid (row or column below 0 or beyond the last)
read as zero, for the filter and for the interpolator alike.

Configuration values
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - Format
     - Default
   * - ``passes``
     - 1 to 3
     - 3
   * - ``eta`` (backscatter ratio)
     - unsigned 16 bits, 1.0 = 0x4000
     - 0x2000
   * - ``k16`` (16x16 level weight)
     - unsigned 16 bits, 1.0 = 0x4000
     - 0x2000
   * - ``target`` (target exposure)
     - unsigned 16 bits, density units
     - 0x0800
   * - ``tap32_0``, ``tap32_1``, ``tap32_2``
     - unsigned 16 bits, 1.0 = 0x10000
     - 0x6000, 0x4000, 0x1000
   * - ``tap16_0``, ``tap16_1``, ``tap16_2``
     - as ``tap32_*``
     - 0x6000, 0x4000, 0x1000

The taps give the symmetric kernel ``[t2, t1, t0, t1, t2]``. The defaults
are the binomial kernel 1, 4, 6, 4, 1 over 16.

Function
--------

A tile of ``N`` shots is corrected in ``P`` passes (``P`` = ``passes``). The
dose of shot ``i`` in pass 1 is its dose field. In each later pass it is the
new dose that the previous pass computed for that shot. All arithmetic is on
unsigned integers unless a value is marked signed. ``>>`` truncates, and
``sat16(v)`` is ``min(v, 0xFFFF)``.

Deposit
~~~~~~~

Each shot adds ``q = sat16((dose * w * h) >> 14)`` to the fine cell
``(y >> 6, x >> 6)`` of the 64x64 fine grid ``F``. Additions saturate at
0xFFFF. Since every term is positive, the order of the shots does not change
the result, and a cell equals ``sat16`` of the plain sum.

Reduction
~~~~~~~~~

::

   L32[R][C] = (F[2R][2C] + F[2R][2C+1] + F[2R+1][2C] + F[2R+1][2C+1]) >> 2
   L16[R][C] = (L32[2R][2C] + L32[2R][2C+1] + L32[2R+1][2C] + L32[2R+1][2C+1]) >> 2

``L16`` is formed from the unfiltered ``L32``.

Filter
~~~~~~

Each coarse level is filtered by rows and then by columns with its own taps
(``tap32_*`` for ``L32``, ``tap16_*`` for ``L16``). Values outside the level
are zero.

::

   H[r][c] = sat16((t0*L[r][c] + t1*(L[r][c-1] + L[r][c+1]) + t2*(L[r][c-2] + L[r][c+2])) >> 16)
   V[r][c] = sat16((t0*H[r][c] + t1*(H[r-1][c] + H[r+1][c]) + t2*(H[r-2][c] + H[r+2][c])) >> 16)

``V32`` and ``V16`` are the filtered levels.

Interpolation
~~~~~~~~~~~~~

Each level is read with bilinear weights of 6 bits at the shot centre. For
a level whose cells are ``s`` fine cells wide (``s`` = 1, 2, 4, so
``k`` = 0, 1, 2), with ``xr`` and ``yr`` the raw 12-bit ``x`` and ``y``:

::

   u  = xr - 32*s                     (signed)
   c0 = u >> (6 + k)                  (arithmetic, rounds towards minus infinity)
   fx = (u >> k) & 63
   v  = yr - 32*s,  r0 = v >> (6 + k),  fy = (v >> k) & 63

   top = G[r0][c0]*(64 - fx)   + G[r0][c0+1]*fx
   bot = G[r0+1][c0]*(64 - fx) + G[r0+1][c0+1]*fx
   I   = (top*(64 - fy) + bot*fy) >> 12

``G`` is ``F``, ``V32`` or ``V16``, and gives ``I_f``, ``I_32`` and ``I_16``.
The shift by 32 fine units of the level's cell (half a cell) places the
cell values at their centres. The final ``>> 12`` truncates. The rounding
change replaces it by ``(... + 2048) >> 12``.

Exposure and new dose
~~~~~~~~~~~~~~~~~~~~~

::

   B  = I_32 + ((k16 * I_16) >> 14)          (19 bits)
   E  = I_f + ((eta * B) >> 14)              (22 bits)
   E1 = max(E, 1)

The reciprocal of ``E1`` is seeded from a 64-entry table and refined by one
Newton step. ``n`` is the position of the leading one of ``E1`` (0 to 21).

::

   m    = E1 << (21 - n)                     (22 bits, bit 21 set)
   f    = (m >> 15) & 63
   s0   = floor(2^23 / (129 + 2*f))          (table, 16 bits)
   m16  = m >> 6
   p    = m16 * s0                           (32 bits)
   e    = (2^32 - p) >> 15                   (17 bits)
   s1   = (s0 * e) >> 16                     (16 bits)
   dose' = sat16(((dose * target) * s1) >> (16 + n))

``s1 / 2^16`` approximates ``2^21 / m``, so ``dose'`` approximates
``dose * target / E``. An exposure of zero is taken as one, so the new dose
saturates at 0xFFFF unless the dose or the target is zero. A new dose above
0xFFFF before ``sat16`` sets the sticky bit ``SAT``.

In passes before the last, the new dose is written to WD for shot ``i``. In
the last pass, the shot word leaves on ``shot_out_*`` with ``dose'`` in its
dose field, in arrival order, and ``shot_out_last`` marks the tile's last
shot.

Stated outcomes
~~~~~~~~~~~~~~~

The table gathers the outcomes of the cases at the edges of the function
and of the register port, as the rules above and the interface description
give them.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - shot within half a cell of the grid edge at any level, so its 2x2
       neighbourhood or a filter window reaches outside the grid
     - the cells outside read as zero (a shot at ``x`` = 0.25 weights
       column -1 of the fine level with zero)
   * - exposure ``E`` of zero
     - taken as 1, so the new dose saturates at 0xFFFF and ``SAT`` sets,
       unless the dose or the target is zero, which gives a new dose of 0
   * - exposure near zero
     - the new dose approximates ``dose * target / E``, saturating at
       0xFFFF with ``SAT`` set when it exceeds that
   * - deposit ``q`` above 0xFFFF
     - ``q`` is 0xFFFF, and ``SAT`` does not set
   * - fine cell sum above 0xFFFF
     - the cell holds 0xFFFF, and ``SAT`` does not set
   * - filter result above 0xFFFF
     - ``H`` or ``V`` is 0xFFFF, and ``SAT`` does not set
   * - new dose above 0xFFFF
     - the dose field is 0xFFFF and ``SAT`` sets
   * - write to ``PASSES`` whose resulting value is outside 1 to 3 (0 in
       bits 1:0)
     - SLVERR, and the register keeps its value
   * - unmapped address
     - SLVERR, read data zero, and a write changes nothing
   * - reserved address 0x030, ``STATUS`` bit 10, bits not listed
     - read zero, writes ignored with OKAY
   * - 512th shot of a tile without ``shot_in_last``
     - the tile ends all the same and ``NOLAST`` sets. The next shot
       starts a new tile, and ``shot_out_last`` marks the 512th shot on
       the way out.
   * - write of ``COMMIT`` = 1 while a commit is pending
     - SLVERR, and nothing changes

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - SB0, SB1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - shot words, address = shot number; ping-pong between loader and engine
   * - WD
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - working dose, address = shot number; port A writes, port B reads
   * - FB00, FB01, FB10, FB11
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - fine grid, bank = (row parity, column parity)
   * - CB0, CB1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - both coarse levels, row parity 0 in CB0 and 1 in CB1

Every macro output goes into a register at the macro's pin edge. A read
issued from the address register at edge ``t`` is sampled by the macro at
``t + 1`` and lands in the read register at ``t + 2``.

Fine word layout
~~~~~~~~~~~~~~~~

Fine cell ``(r, c)`` lies in bank ``FB{r & 1}{c & 1}``. With ``i = r >> 1``
and ``j = c >> 1`` (0 to 31), its word address is ``(i >> 1) * 16 + (j >> 1)``
and its slot in the word is ``(i & 1) * 2 + (j & 1)``, bits
``16 * slot + 15 : 16 * slot``. A word therefore holds 2x2 cells of its bank,
rows ``r`` and ``r + 2``, columns ``c`` and ``c + 2``. Shots written along a
row or down a column at a pitch of one or two cells return to the same word
before it leaves the write buffer.

Word ``A`` read from all four banks in one cycle holds fine rows
``4a .. 4a+3`` and columns ``4b .. 4b+3`` (``a = A >> 4``, ``b = A & 15``),
which is ``L32`` rows ``2a, 2a+1``, columns ``2b, 2b+1``, and ``L16`` cell
``(a, b)``.

Every fine word has a valid bit (4 x 256 flops), cleared at the start of
each build. A word whose bit is clear reads as zero in the accumulator, the
reducer and the interpolator.

Coarse word layout
~~~~~~~~~~~~~~~~~~

A coarse word holds four cells of one row, column ``4w + k`` in bits
``16k + 15 : 16k``. Row ``R`` of a level lies in ``CB{R & 1}``:

.. list-table::
   :header-rows: 1

   * - Level
     - Word address
   * - 32x32 (``H32`` and then ``V32``)
     - ``(R >> 1) * 8 + (C >> 2)``, 0 to 127
   * - 16x16 (``H16`` and then ``V16``)
     - ``128 + (R >> 1) * 4 + (C >> 2)``, 128 to 159

The first-pass results ``H`` are overwritten in place by ``V``.

Tile schedule
-------------

A pass runs build, reduce, column filter and interpolate, strictly in
that order. The two shot buffers let the loader fill the next tile while
the engine works on the current one.

A tile starts with a one-cycle start pulse. When the engine is idle, the
pulse comes in the third cycle after the edge that takes the tile's last
word (word taken at edge T, pulse from T + 2 to T + 3). Otherwise it comes
two cycles after the end cycle of the tile before. ``TILE_CYCLES``,
``BUSY`` and the shadow load of a pending commit count from this pulse. The
first build starts in the cycle after the pulse, except for the first tile
after a reset whose pulse meets a newly captured set, which waits up to two
cycles for it (Configuration commit).

Build
~~~~~

The build reads each shot word from its shot buffer, and in passes 2 and 3
its dose from WD, one shot a cycle. The words land in a queue of five
words, and a read is requested only while every read in flight still finds
a place in it. The deposit ``q`` is formed in two pipeline stages. Each
fine bank has a merging write buffer of four words, in which the shot at
the head of the queue is looked up. A shot whose word is in the buffer adds
into it. A shot whose word is not in the buffer takes the least recently
used entry that no shot in the deposit pipeline still needs, loaded with
zero if the word's valid bit is clear and with the word read from the bank
otherwise. No read is made for a word whose valid bit is clear or whose
entry is still waiting for its read. A dirty entry can be taken only by a
word that needs no read, because its write back then has the bank port in
the same cycle. When no entry qualifies, the head waits, which is a build
stall. In every cycle in which a bank is not read, its least recently used
dirty entry that no deposit stage needs is written back. The deposit loop,
from the read register or the entry through the slot select and the 16-bit
saturating add back into the entry, is one cycle.

We kept this eager write back of the frozen RTL rather than waiting
until three entries are held. It uses only bank cycles that no read
wants, and it leaves one entry to write back at the end of a build in
writing order instead of two or three. On scattered streams it stalls a
little more often (504 against 502 stalls a pass on ``build_one_bank`` in
the reference model), and the workload's tiles have no build stall.

The build ends once no shot is in flight and no entry is dirty, so its
last write backs (the flush below) belong to it and to ``BUILD_CYCLES``.
From ``build_start`` to ``build_done`` it takes N + 8 cycles, plus one
cycle for each stall and one for each write back that the busiest bank
still owes when the last deposit lands. In writing order the last shot is
taken in cycle N + 3, its deposit lands in cycle N + 6 and its entry is
written back in cycle N + 7, so the build takes N + 9 cycles. Every tile
of the case files builds in exactly N + 9 cycles plus its stalls.

Shots in one cell, along a row or down a column at a pitch of up to two
cells, or spread over the four banks, cost no stall. A stream that cycles
through more than four words of one bank, each already written in this
build, needs a read and a write back on that bank for every shot, and costs
two cycles a shot. That is the worst case of the build. For example,
``build_one_bank`` cycles 512 shots through eight words of FB00 and builds
in 1,025 cycles.

Flush
~~~~~

The flush is the end of the build, not a phase of its own. A dirty entry
goes back as soon as its bank has a cycle without a read, so when the last
deposit lands only that deposit's entry is still dirty. The Build
section's rule of N + 8 cycles and one for each write back still owed then
gives N + 9 cycles plus the stalls. The reference model finds exactly one
write back owed at that point on every tile of the case files and on
20,000 random short streams aimed at one or two banks.

Reduce with the first filter pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reducer reads word ``A`` of all four fine banks in cycle ``A`` (256
cycles), row ``a`` of the word grid outer and ``b`` inner, and produces four
``L32`` cells and one ``L16`` cell a cycle. The LANES lanes filter the
``L32`` cells along their rows on the fly with a sliding window of five
columns, four outputs a cycle. ``H32`` words go to both coarse banks every
second cycle.

The 16x16 level is filtered completely during the reduce by two lanes of
its own. The 16x16 row lane filters ``L16`` along its rows with a sliding
window, one output a cycle. The 16x16 column lane keeps the last four rows
of ``H16`` in a line buffer of flops (4 x 16 cells) and gives ``V16`` row
``r - 2`` while ``H16`` row ``r`` arrives, one output a cycle. ``V16`` words
go to the coarse bank of their row every fourth cycle, so the coarse ports
have room. The last two rows of ``V16`` (8 words) come from the line buffer
after the last read, and are written in the coarse-bank cycles that the
column filter leaves free, at most 8 cycles more. ``H16`` is never
stored.

Column filter
~~~~~~~~~~~~~

The column pass filters ``H32`` alone. It goes down one word column at a
time: column group ``g``, rows 0 to 31 (8 groups), one row a cycle. The lanes keep the last five rows of the group in
registers and give four outputs a cycle. The word for row ``R`` is read in
cycle ``R`` of its group and the result for row ``R`` is written back in
place seven cycles later, which is always the other coarse bank, so each
bank does one access a cycle. Groups follow each other without a gap. The
pass takes 256 cycles and 7 cycles of tail.

Interpolate and update
~~~~~~~~~~~~~~~~~~~~~~

Each shot word is read from its buffer once per pass, with its dose from WD
in passes 2 and 3. The interpolator reads one word of each fine bank for
every shot. For each coarse level and bank it keeps the words that the
shots on the path use, and reads only words that are not there. A shot
needs up to two words of each level in each coarse bank, two when its
neighbourhood straddles a word boundary. A shot holds the front of the
path only while its words are still missing at the head.

A shot buffer read is made only when every shot ahead of it can have left
the head by the time its word lands, so in normal operation each word
lands as the shot before it leaves and goes straight to the head. A held
head stops the reads at once, and only the two shots already read wait
behind it. While the head waits, a shot that has landed behind it makes
its own coarse reads in the bank cycles that the head leaves free. The
first shot of a pass needs a ``V32`` and a ``V16`` word of each coarse
bank, and four when it straddles word boundaries at both levels. Its
position is taken from the build's read of shot 0, so it is looked up at
``interp_start``, the cycle before its shot buffer read request, and its
coarse reads are made while that read is in flight. Even four reads a bank
end in its head cycle.

Bank cycles that no shot uses go to a prefetch for the next shot. Its
fine cell is predicted by adding the step between the last two shots
looked up to the last one, and every word of that neighbourhood that no
entry holds is read. Each level and bank keeps four words: those
of the last shot looked up, which a new shot finds without a read, and the
prefetched ones. A prefetch never takes an entry of the head or of the
last shot looked up, it always leaves one entry free for the next lookup,
and none is made while a shot waits behind the head. A missing word takes
an entry that neither the last shot looked up nor the prefetch holds.
Entries of older shots are free, because a read made from then on lands
after those shots have picked their cells. When the last shot of a pass
leaves the head, every entry is cleared and the prefetch stops, so no word
of one pass serves the next.

Every bank gives one read a cycle. Shots written along a row need a new
word only every few shots. Shots written down a column at a pitch of two
cells need a new row in one coarse bank every shot, two words of it when
the neighbourhood straddles a word boundary, and a new ``V16`` row every
second shot, so they need up to 1.5 reads a bank a shot in some columns.
The prefetch reads the next row while the shot before it uses the other
bank, which hides the reads where the average stays below one. Where it
does not, the bank sets the pace. A shot that the prediction misses waits
at the head for each further word of a bank, for example the first shot of
a new row or column. The workload's row tiles stall once a row, 9 to 16
cycles a pass, and its column tiles about 52 cycles a pass. The worst
case, scattered shots whose neighbourhoods straddle word boundaries at
both levels with all four words of a bank new, costs four cycles a shot.

The path from the shot buffer read to the new dose written into WD, or
handed to the output streamer, is 14 cycles when no stall holds it, and
14 cycles plus the time held at the head otherwise. A shot is held when
its own reads are missing, or when it was read while the shot ahead of it
was held. Counted from the cycle in which the shot buffer read request is
in its register, the stages of a shot that nothing holds are:

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Cycle
     - Stage
     - Work
   * - 0
     - issue
     - shot buffer read request, and the WD port B read in passes 2 and 3
   * - 1
     - access
     - shot buffer and WD macro access
   * - 2
     - head
     - word in the read register, coarse window lookup, first coarse read
       of each bank, departure with the fine reads once every coarse read
       is made (the first shot of a pass has made its reads from
       ``interp_start`` on)
   * - 3
     - request
     - bank read requests, each byte of the dose times target
   * - 4
     - access
     - bank macro access, the two dose products added
   * - 5
     - pick
     - cells ``a``, ``b``, ``c``, ``d`` from the read registers and windows,
       differences ``b - a``, ``c - a`` and ``d - c``
   * - 6
     - row
     - ``top = 64 a + fx (b - a)`` and ``step = 64 (c - a) + fx ((d - c) - (b - a))``
   * - 7
     - level
     - ``I = (64 top + fy step) >> 12`` for the three levels (output stage of
       the interpolator)
   * - 8
     - backscatter
     - ``B = I_32 + (k16 I_16) >> 14``
   * - 9
     - exposure
     - ``E = I_f + (eta B) >> 14``
   * - 10
     - table
     - normalise ``max(E, 1)``, seed ``s0``, residue base and the upper bits
       of the dose shift
   * - 11
     - newton
     - ``d = (base - s0 l) >> 15``, the rest of the dose shift, dose times
       ``s0`` in carry-save form
   * - 12
     - product
     - ``q = (s0 d) >> 16``, dose times ``s0`` resolved
   * - 13
     - output
     - dose times ``q`` added, slice at ``2^37``, ``sat16`` into the WD write
       data or the output word (output stage of the updater)
   * - 14
     - write
     - WD port A write request, or the word handed to the output streamer

The next pass's build starts once the last shot has left the head with its
fine reads, so the path's tail overlaps the next build, and no fine read of
the pass comes after the build has begun to clear the valid bits. In a tile
of fewer than 16 shots the build would read WD before the last new doses
are written, so there the next build starts only once the path is empty,
11 cycles later, and the pass takes ``2N + 554 + sb + si`` cycles in the
terms of the cycle budget below.

The 48 bits of the shot word other than the dose travel down the path, so
on the last pass the output streamer takes the word from the path and has
no buffer port. The streamer holds a skid buffer of 16 words. The path
takes in a new shot only while the skid buffer has room for every shot
already on the path, so ``shot_out_ready`` never has to stop the path in
the middle.

Cycle budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Phase (N = 512)
     - Fine-bank accesses
     - Coarse-bank accesses
     - Lane outputs
     - Cycles
   * - build, with the flush
     - at most one read and one write a shot
     - none
     - none
     - N + 9 + sb
   * - reduce, with both 16x16 passes and the 32x32 row pass
     - 1,024 reads
     - 256 + 56 writes
     - 1,024 + 256 + 256
     - 256 + 8
   * - column filter, with the last 8 ``V16`` writes
     - none
     - 256 reads, 256 + 8 writes
     - 1,024
     - 256 + 7
   * - interpolate and update
     - 4 reads a shot
     - up to 4 reads a shot, windowed, and prefetches in free cycles
     - none
     - N + 4 + si
   * - hand-over from each done pulse to the next start pulse
     - none
     - none
     - none
     - 3

Here ``sb`` counts the build stalls and ``si`` the interpolation stalls of
one pass. The last ``V16`` writes fall into the column filter's tail, so
``coarse_start`` to ``coarse_done`` is 527 cycles for every tile. With
N = 512 and no stalls a pass takes 1,567 cycles and a tile 4,712, against
the limit of 5,000 for the workload's tiles, which are written in writing
order. With their interpolation stalls (9 to 52 cycles a pass) the
workload's tiles take 4,739 to 4,868 cycles. The reference model counts
these cycles for every tile from the same rules.

LANES is 4. The reduce produces exactly four ``L32`` cells a cycle and the
column pass moves one word (four cells) a cycle through each bank, so both
need four lanes. With three lanes, the first pass of ``L32`` no longer fits
inside the reduce and the tile takes over 5,000 cycles. A fifth or sixth
lane would only wait for the coarse ports. The RTL accepts LANES = 4 alone.

Port slots
~~~~~~~~~~

The schedule is easiest to check in port slots. Each single-port bank
gives one access a cycle, WD gives one read on port B and one write on
port A, and each lane gives one output a cycle. The table shows who uses
them in each phase of a pass with N = 512, no stalls and LANES = 4. The
loader writes the other shot buffer at the same time and takes no slot from
the engine.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - Each fine bank
     - Each coarse bank
     - Engine's shot buffer
     - WD
     - Lanes
   * - build
     - 521
     - reads and write-backs of the write buffer, at most one a cycle,
       the last write back included
     - idle
     - one read a shot
     - port B one read a shot (passes 2 and 3), port A the last writes
       of the previous pass
     - idle
   * - reduce
     - 264
     - one read every cycle, 256 in all
     - 128 ``H32`` and up to 28 ``V16`` writes
     - idle
     - idle
     - four lanes and both 16x16 lanes, each busy every cycle
   * - column filter
     - 263
     - idle
     - 128 reads and 128 writes, one access every cycle, and the last
       ``V16`` writes in the free cycles
     - idle
     - idle
     - four lanes busy every cycle, the 16x16 lanes idle
   * - interpolate and update
     - 516
     - one read a shot
     - up to one read a cycle, for the head, a shot landed behind it or
       the prefetch
     - one read a shot
     - port B one read a shot (passes 2 and 3), port A one write a shot
       (passes before the last)
     - idle

The reduce is bound by the fine banks and the column filter by the coarse
banks, and both move exactly four cells a cycle. Each phase ends with a
done pulse and the sequencer raises the next start in the cycle after it,
which adds three cycles a pass. A pass, from one ``build_start`` to the
next, therefore takes (N + 9 + sb) + 527 + (N + 4 + si) + 3 =
``2N + 543 + sb + si`` cycles. Between passes the drain of the update path
overlaps the next build. Between tiles it does not, because the next tile
starts only after the last shot has left the updater. ``interp_done``
comes two cycles after the last shot leaves the head and the path is empty
13 cycles after it leaves, so 11 cycles of drain follow the last
``interp_done``. With the cycle from ``tile_start`` to the first
``build_start`` in place of the last hand-over, a tile of ``P`` passes
takes ``P (2N + 543 + sb + si) + 11`` cycles. With N = 512, P = 3 and no
stalls that is 3 x 1,567 + 11 = 4,712 cycles, which the reference model
gives for ``build_same_cell``.

Lane count
~~~~~~~~~~

The table gives the cycles for LANES = 3 to 6 with N = 512, P = 3 and no
stalls.

.. list-table::
   :header-rows: 1

   * - LANES
     - Reduce
     - 32x32 row pass
     - Column filter
     - Pass
     - Tile
   * - 3
     - 264, ``L32`` written unfiltered
     - own phase, at least 342 + 7
     - at least 342 + 7
     - at least 2,002
     - at least 6,017
   * - 4
     - 264
     - inside the reduce
     - 263
     - 1,567
     - 4,712
   * - 5
     - 264, one lane idle
     - inside the reduce
     - 263
     - 1,567
     - 4,712
   * - 6
     - 264, two lanes idle
     - inside the reduce
     - 263
     - 1,567
     - 4,712

Three lanes cannot keep up with the four ``L32`` cells that the reduce
gives each cycle, so the 32x32 row pass needs its own phase of at least
1,024 / 3 cycles, and the column filter needs at least as many. A pass
then takes at least 1,567 - 263 + 2 x 349 = 2,002 cycles. These are
lane-bound floors, and a real three-lane layout of four-cell words would
need more. The floor misses the 5,000-cycle limit by more than 1,000
cycles. Without stalls it stays 127 cycles inside the column's own rate of
6,144 cycles a tile, but the workload's column tiles, with 156 cycles of
interpolation stalls, would take at least 6,173 cycles and fall behind the
column. Five or six lanes shorten nothing, because the reduce
cannot read more than one word of each fine bank a cycle and the column
filter cannot move more than one word a cycle through the coarse banks.

Worst cases and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

Shots in writing order (along rows, down columns at a pitch of up to two
cells, or many in one cell) make no build stalls and few interpolation
stalls. Without stalls a full tile takes 4,712 cycles. At 120 MHz that is
13.0 Mshot/s, against the 10 Mshot/s (6,144 cycles a tile) that one column
consumes, and it leaves 288 cycles of the 5,000-cycle limit. The
interpolation stalls of the workload take more than half of that margin.
Its column tiles stall 52 cycles a pass and take 4,868 cycles, 132 cycles
inside the limit. The limit is held on the workload, whose tiles are in
writing order. Other streams are bounded by the worst cases below.

A shot waits in the build only when its word needs a read and every entry
that the deposit stages leave is dirty, and the write back made in that
cycle frees an entry for it. The build therefore stalls at most once a
shot. A word needs a read only after more than four words of its bank have
been taken, so the first five shots never stall, and the build takes at
most max(N + 9, 2N + 4) cycles (one shot builds in 10). A shot needs at
most four words of each coarse bank, each bank gives one read a cycle, and
the first shot's reads start at ``interp_start``, so the interpolation
takes at most 4N + 1 cycles. With
N = 512 and P = 3 these bounds give the tiles below. The reference model
reaches each row exactly with the stream named in it. The first three rows
are the figures of their named streams, and the last row bounds every
stream but for one tile: the first tile after a reset whose start pulse
meets a newly captured set waits two or one cycles in its load cycle
(Configuration commit), so that tile takes up to 10,834 cycles, two more
than the last row.

.. list-table::
   :header-rows: 1

   * - Stream
     - Build
     - Interpolate
     - Pass
     - Tile
     - Mshot/s
   * - writing order (``build_same_cell``)
     - 521
     - 516
     - 1,567
     - 4,712
     - 13.0
   * - more than four written words of one fine bank in turn (five
       adjacent words of FB00, fine columns 0, 4, 8, 12 and 16 of fine
       row 0)
     - 1,028
     - 516
     - 2,074
     - 6,233
     - 9.9
   * - scattered shots whose neighbourhoods straddle word boundaries at
       both coarse levels (nine positions, at most three in a fine bank)
     - 521
     - 2,049
     - 3,100
     - 9,311
     - 6.6
   * - both (five of those positions, all in FB00)
     - 1,028
     - 2,049
     - 3,607
     - 10,832
     - 5.7

Each pass is the build and the interpolation plus 530 cycles (527 for the
coarse phases and 3 for the hand-overs), and each tile three passes plus 11
cycles (three passes plus 13 or 12 for the first tile after a reset that
waits for a newly captured set). Only writing order keeps up with the
column. The one-bank stream falls behind it by 89 cycles a tile. Five words of FB00 eight fine columns
apart along fine row 0 build in the same 1,028 cycles but interpolate
slower, and take 7,151 cycles a tile.

The streams of the last two rows place shots at fine rows and columns of
16, 32 and 48, with both coordinates changing from one shot to the next.
Each shot's 2x2 neighbourhood then straddles a word boundary at both
coarse levels, in rows that the previous shot did not use, and the
prefetch predicts none of them, so each coarse bank needs four new words.
The nine positions fall into nine words of FB00. For the third row some of
them move one cell up or to the left, which keeps the straddle and spreads
them over the four banks. For the last row five of them are taken in turn,
for example (row, column) (16, 48), (48, 32), (32, 48), (48, 16) and
(32, 32).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Notes
   * - ``core_clk``
     - input clock, 8.333 ns
     - all engine logic and every macro
   * - ``cfg_clk``
     - input clock, 16.667 ns
     - divided from ``core_clk`` outside the block, rising edges aligned;
       generated clock in the SDC, divide by 2
   * - ``core_rst_n``, ``cfg_rst_n``
     - asynchronous, active low
     - asserted asynchronously, released through a two-flop synchroniser in
       each domain
   * - ``func``
     - mode
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - mode
     - ``test_mode`` = 1, ``scan_en`` = 1, both clock pins driven by the
       tester at 40 ns

The two clocks are synchronous, so data passes between them as timed
single-clock paths. Only the reset pins cross asynchronously.

Clocking
~~~~~~~~

Since every rising edge of ``cfg_clk`` is also a rising edge of
``core_clk``, a crossing path always gets one core period. A path from the
core into the configuration domain that leaves at the core edge between two
``cfg_clk`` edges is captured 8.333 ns later, and a path the other way is
captured at the next core edge. Hold is checked at the shared edge. Two
things follow for the design. A core signal one core cycle long can fall
between two ``cfg_clk`` edges and be missed, so status and sticky bits
cross as levels. A configuration signal lasts two core cycles, so a clear
request crosses as a toggle and the core acts once on each change.

Both clock trees are built from the register level up, with the SRAMs on
the register tree, and they are held to the following figures at the slow
corner in the functional mode. Sign-off judges clock slew and the skew
between port registers. The rest is checked by scripts/clock_check.tcl on
the database with the tree built.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Reason
   * - mean insertion delay of each clock
     - 4.0 ns
     - 5% on-chip variation on launch and capture trees of 4 ns costs
       0.2 ns, less than the setup uncertainty
   * - spread of register arrivals within each clock
     - 1.0 ns
     - placement repairs setup with ideal clocks, so a wider spread comes
       back as setup and hold repair after the tree
   * - difference of the mean arrivals of ``core_clk`` and ``cfg_clk``
     - 0.25 ns
     - the 2:1 crossing is timed as synchronous and has its hold at the
       shared edge
   * - an SRAM's clock pin against its read registers
     - 0.5 ns
     - half of the 1.09 ns left for wire and skew on the shot buffer read
       (table below)

The port budgets below are what is left inside the block after the
external delay of the requirements and the setup uncertainty of 0.25 ns.
They count from the mean clock arrival at the registers, so the insertion
delay of the clock tree does not reduce them, but skew between the port
registers does. Every link input goes straight into a flip-flop near its
pin and every link output comes straight from one.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock period (ns)
     - Outside (ns)
     - Inside (ns)
   * - shot link, each way
     - 8.333
     - 3.0
     - 5.08
   * - corrected link, each way
     - 8.333
     - 3.3
     - 4.78
   * - AXI4-Lite, each way
     - 16.667
     - 8.3
     - 8.12
   * - test pins in ``func``
     - 8.333
     - 2.08 (25%)
     - 6.0
   * - all pins in ``shift``
     - 40
     - 10.0 (25%)
     - 29.75

The tightest paths inside the block start at the SRAM outputs. The table
takes the access times from the kit's slow-corner Liberty tables at a light
load and a sharp clock, with the 5% on-chip variation applied to them. What
is left has to cover the wire from the macro pin to the read register and
the skew between the macro's clock pin and that register's, so the read
register sits at the pin edge and no logic comes before it.

.. list-table::
   :header-rows: 1

   * - ns
     - SB0, SB1 (512x64)
     - WD (2P 512x16)
     - FB, CB (256x64)
   * - clock period
     - 8.333
     - 8.333
     - 8.333
   * - access, slow corner
     - 6.42
     - 6.36
     - 5.15
   * - 5% variation on the access
     - 0.32
     - 0.32
     - 0.26
   * - setup uncertainty
     - 0.25
     - 0.25
     - 0.25
   * - scan flip-flop setup
     - 0.25
     - 0.25
     - 0.25
   * - left for wire and skew
     - 1.09
     - 1.15
     - 2.43

Two stages keep room for the late changes, the interpolator's output stage
(cycle 7) and the updater's output stage (cycle 13). We measure what each
change adds there with ``scripts/eco_delay.sh`` (``make eco-delay``). It
synthesizes the module with and without the change as the flow does (slang,
the ABC area script, the kit's slow Liberty at 1.08 V and 125 C) and times
the paths into the stage's registers, without wires.

.. list-table::
   :header-rows: 1

   * - Change
     - Stage
     - Arrival without (ns)
     - Arrival with (ns)
     - Added (ns)
   * - rounding, synthesized again
     - interpolator, cycle 7
     - 5.050
     - 5.034
     - -0.016
   * - rounding, column adder kept
     - interpolator, cycle 7
     - 5.115
     - 5.783
     - 0.668
   * - dose clamp
     - updater, cycle 13
     - 4.226
     - 4.508
     - 0.282

Synthesized again, the rounding's half LSB goes into the column sum's adder
and costs nothing that the measure can resolve. An ECO on the routed
database that keeps the frozen adder has to add it behind the sum as an
incrementer, and that is the case we plan for. The clamp compares the top
bits of the saturated dose and selects a limit. On top of the measured delay
we keep a margin of 0.3 ns for the wires of the ECO cells, which go into the
free sites of a routed block, and for the load they add to the nets they
tap. That makes 0.97 ns for the interpolator and 0.58 ns for the updater, so
both stages keep at least 1.0 ns of setup slack at the slow corner in the
base design.

Configuration commit
~~~~~~~~~~~~~~~~~~~~

Software writes the live registers and then writes 1 to ``CTRL.COMMIT``.
The configuration domain registers the commit for one ``cfg_clk`` cycle
(``capture``), then copies all live registers into a committed set and
raises ``pending``. While a commit is registered or pending, a further
commit is refused with SLVERR and changes nothing, so the committed set is
stable whenever the core may sample it. Live registers can be written at
any time and never reach the core without a commit.

The core loads the committed set into its shadow registers at a tile start
when ``pending`` is set or when a reset of either domain has left a reload
due. The core takes no copy in the two core cycles after the committed set
was captured, which the configuration domain flags with ``settling``, and
none while its flag of the configuration reset is set. A core reset returns
the shadow registers to the defaults. A tile that owes a reload
and starts inside ``settling`` cannot run on the shadow registers as they
stand, so it waits in its load cycle (``load_wait`` holds the sequencer)
until ``settling`` falls, and then loads. A tile start comes only after the
previous tile's last shot has left the updater. The core answers a load of
a pending commit with a toggle, and ``pending`` clears when the toggle
reaches the configuration domain.

With the handshake of the commit write at core edge H, the set is captured
at edge H + 2 and ``settling`` is high in the core cycles from H + 2 to
H + 4. The set that a tile gets depends on the edge at which its start
pulse begins. A tile that owes a reload but starts while the flag of the
configuration reset is set runs on the shadow registers as they stand and
still owes the reload.

.. list-table::
   :header-rows: 1

   * - Start pulse
     - Tile with a pending commit only
     - Tile that owes a reload, flag clear
   * - before H + 2
     - the set that the core holds
     - the committed set from before the commit (the defaults after a
       configuration reset)
   * - H + 2 or H + 3
     - the set that the core holds
     - the new set, loaded at edge H + 5 after two or one cycles of wait;
       its first build starts at H + 5 and its ``TILE_CYCLES`` is two or
       one higher
   * - H + 4 or later
     - the new set
     - the new set

A wait ends without a load as soon as the core's flag of the configuration
reset is set. The build then starts in the next cycle on the shadow
registers as they stand, and the reload stays due for the next tile.

Status and sticky bits
~~~~~~~~~~~~~~~~~~~~~~

Status bits live in the core domain and are read across as levels. A
write of 1 to a sticky bit is registered for one ``cfg_clk`` cycle and then
flips that bit's clear toggle in the configuration domain. The core clears
the bit for one core cycle on each change of the toggle, and an event in
that same cycle wins, so an event one core cycle long is never lost. With
the write's handshake at core edge H, the bit clears at edge H + 3.

``BUSY`` is set from a tile start until that tile's last shot has left the
updater. A read returns the engine's state of one to two core cycles
before the read's address is accepted. The core clears ``pending`` within
two ``cfg_clk`` cycles of a load. A read whose address is accepted four
``cfg_clk`` cycles or more after the write's response handshake, or after
the load at the tile start, returns the new value.

While the other domain is in reset, and for one cycle after its flag
falls, each domain copies the other side's toggles into its own record of
them without acting on a change. The toggles then agree when both domains
are out of reset, so a reset never clears a sticky bit or ``pending`` by
itself. While the core is in reset, the configuration side holds its copy
of the load toggle at zero, the value the core's toggle returns to, so a
load made just after a core reset still clears ``pending``.

A delayed clear stops as soon as its domain's synchronised reset releases,
so an access in the first cycle after a reset is kept. The clock gate of
every register group with an asynchronous reset also opens while its
domain's reset is asserted, so the gated flops see the reset even when the
clock has not yet run. The gates of the committed set and of the registers
that the other domain samples open only for their own enables and the
delayed clear.

Resets
~~~~~~

Each domain has a two-flop synchroniser that samples the other domain's
reset pin, giving an "other domain in reset" flag within two of its own
cycles, which is at most four ``core_clk`` cycles on the configuration side.
The registers that the other domain samples have no asynchronous reset
(the committed set, ``capture``, ``settling``, ``pending`` and the clear
toggles in the configuration domain; status, sticky bits, counters and the load toggle in the core). A
shift chain that samples the domain's own reset pin clears them
synchronously: after 4 ``cfg_clk`` cycles in the configuration domain and
after 8 ``core_clk`` cycles in the core, by which time the other domain has
stopped sampling them. The rest of each domain is reset asynchronously from
the pin through its synchroniser.

The core's flag of the configuration reset is set at the second
``core_clk`` edge after ``cfg_rst_n`` falls, or at the third when the pin
falls inside the setup window of the first synchroniser stage, and clears
at the second edge after the pin rises. While it is set, the core takes no
shadow copy and ignores the clear toggles. The reset reaches the
configuration registers within 8.0 ns of the pin, so before the flag is
set it can meet one ``cfg_clk`` edge (E) that sees it only in part. A
commit or sticky clear decided at E is registered before it acts, so its
capture or toggle comes one cycle later, when every live register is in
reset and the core already ignores the toggles. A set captured at E itself
is covered by ``settling`` for the two core cycles until the flag is set.
Every tile therefore runs with one whole set: the one from before the
commit, the new one, or the defaults after the reset.

The masking flag of the core reset comes through the two-flop synchroniser
on ``cfg_clk``. AXI reads of ``STATUS``, ``BUILD_CYCLES`` and
``TILE_CYCLES`` return their reset values from two ``cfg_clk`` cycles after
``core_rst_n`` falls until the configuration side sees the release, and a
read whose address is accepted earlier returns the value from before the
reset. ``shot_in_ready`` and ``shot_out_valid`` are low from the pin
onwards. The AXI ready outputs are low from ``cfg_rst_n`` onwards.
After either reset, the core reloads the committed set at the next tile
start, so the core and the register readback agree again.

Each reset must be held low for at least 16 ``core_clk`` cycles (8
``cfg_clk`` cycles). That covers the delayed clears, both synchronisers
and the slower clock. Both domains leave reset two of their own cycles
after the pin rises.

Scan
~~~~

Every register group with an enable is clock-gated through
``pec_clock_gate``, whose test enable is ``scan_en``. In ``test_mode`` the
synchronised resets are bypassed by the reset pins. Eight chains run on
``core_clk`` and one on ``cfg_clk``, all shifted at 25 MHz. The scan ports
are declared in the RTL, with outputs tied low until the chains are
stitched.

Floorplan
---------

The block sits between the pattern decompressor on the north and the
deflection sequencer on the south, so shots come in at the north edge and
leave at the south edge, and the register port is at the west end. The
outline is fixed at RTL freeze. The sizes below come from the trial
synthesis.

Size
~~~~

Utilization is the area of the standard cells (scan flip-flops and clock
gates included) and of the macros, divided by the core area. The target is
46%.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (mm2)
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 2
     - 0.300
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 6
     - 0.559
   * - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 402.61 x 219.77
     - 1
     - 0.088
   * - all macros
     -
     - 9
     - 0.948

The plan expected about 32,000 cells. These were 7,000 scan flip-flops at
63.5 um2 (``sg13g2_sdfrbpq_1``) and 25,000 other cells at about 10.5 um2,
0.70 mm2 in all, and gave the first outline, a 3:1 die of 3,318 x 1,106 um.
The trial synthesis at LANES = 4 came out more than three times larger.
The flow's synthesis (``make synth``) of the RTL at commit 2df0b7a has
104,725 cells once its 111,261 buffers and two tie cells are set aside,
because the flow removes those buffers before placement and sign-off's size
check counts without both. Sign-off prints the count rounded, as
1.0472e+05 (104,720). The cells take 1.416 mm2, and 1.586 mm2 after the
scan swap.

The flat netlist cannot be split by unit, so ``scripts/synth_units.sh``
repeats the flow's synthesis with the same settings (``flow/config.mk``,
the ABC area script, the kit's slow Liberty) but keeps every module, and
counts the flip-flops of the flat netlist by their hierarchical names. The
table gives its output for 2df0b7a, with buffers and ties aside as above.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (mm2)
     - Flip-flops (flat)
   * - shot loader
     - 537
     - 0.012
     - 194
   * - sequencer
     - 370
     - 0.007
     - 92
   * - density accumulator
     - 19,296
     - 0.290
     - 2,997
   * - reducer
     - 4,511
     - 0.044
     - 128
   * - convolution array with its six lanes
     - 44,529
     - 0.514
     - 2,592
   * - bilinear interpolator
     - 27,343
     - 0.357
     - 2,700
   * - dose updater
     - 14,835
     - 0.172
     - 897
   * - output streamer
     - 5,508
     - 0.088
     - 1,053
   * - register file and AXI4-Lite slave
     - 1,089
     - 0.023
     - 324
   * - core configuration
     - 281
     - 0.010
     - 195
   * - 38 clock gates and both reset synchronisers
     - 50
     - 0.001
     - 4
   * - SRAM wrappers (read registers)
     - 561
     - 0.026
     - 537
   * - ``pec``, ``pec_update_path`` and ``pec_coarse`` themselves
     - 413
     - 0.004
     - 14
   * - all units
     - 119,323
     - 1.548
     - 11,727
   * - flat synthesis
     - 104,725
     - 1.416
     - 11,727

Kept apart, the units come to 14,598 cells (14%) and 0.132 mm2 more than
the flat synthesis. Of the difference, 325 cells are flip-flops that the
flat run merges or finds constant across module boundaries. These are 308
in the convolution array, most of them the Booth digits of the shared taps
that every lane registers for itself, 16 read data bits of the AXI4-Lite
slave that are always zero, and one in the reducer. The rest comes from ABC
mapping each module on its own. It meets fan-out at the module ports by
sizing up and duplicating gates, which count as cells, where the flat run
inserts single buffers, which do not. The kept hierarchy has 13,607
buffers, 7,365 of them in the interpolator, which takes the read data of
all six grid banks, against 111,261 in the flat run. The cell and area
columns are therefore about 14% high on average and are best read as
shares. The flip-flop column is exact.

The average cell besides the flip-flops is 9.0 um2, a little below the
assumed 10.5 um2, so the estimate went wrong in the counts:

* Arithmetic. The six filter lanes (four for the 32x32 level, and a row and
  a column lane for the 16x16 level) take 39,918 cells, 6,653 each, because
  every lane multiplies by three 16-bit taps in one carry-save tree. With
  the interpolator's bilinear weighting, the updater's reciprocal and dose
  products and the accumulator's deposit product, these four units hold 89%
  of the cells. The estimate allowed 25,000 cells for all logic besides the
  flip-flops.
* Registers. The design has 11,727 flip-flops, not 7,000. Three groups
  hold 6,345 of them: the interpolator (2,700, among them a read window of
  1,024 bits and a shot queue of 320), the convolution array's line buffer
  and lane pipelines (2,592) and the streamer's ring of sixteen shot words
  (1,053).
* Enables. 5,239 flip-flops load under an enable. The kit has no
  flip-flop with an enable and only 38 register groups are clock-gated, so
  each of these bits gets a hold multiplexer in logic.
* Resets. Every flip-flop of the kit has a reset pin, and 7,319 flip-flops
  have no reset in the RTL, so their reset pins are tied high. Synthesis
  drives them from one tie cell, and the floorplan gives every tied pin a
  tie cell of its own (9,136 in the routed netlist of run route_6). These
  tie cells and the placement repair buffers come on top of the 1.586 mm2.

The outline grew with the synthesized area until RTL freeze, where it was
fixed as follows.

Utilization counts the standard cells of the placed netlist (scan registers,
placement repair buffers and tie cells included, fillers and tap cells
aside) and the macros, over the core. The frozen netlist places 1.764 mm2 of
cells, so cells and macros are 2.712 mm2, and 46% asks for a core of 5.896
mm2. The die keeps a margin of 31.68 um east and west and 11.34 um north and
south for the pins and the ends of the supply straps, and the core lies on
the cell grid (0.48 um sites, 3.78 um rows). At 3:1 that core falls between
370 rows (46.2%) and 371 rows (45.9%). We keep 370 rows, the outline that
the routed runs already use:

.. list-table::
   :header-rows: 1

   * -
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - die
     - 4,263.84
     - 1,421.28
     - 6.060
   * - core, origin at (31.68, 11.34)
     - 4,200.48
     - 1,398.60
     - 5.875

The outline was derived from the placed frozen netlist, so the 46% target
holds for the placed database, and the floorplan check judges only that
one. Clock trees, hold buffers and antenna diodes come later and fill the
routed core further (49.0% in run route_6). The floorplan check reports
that routed fill as a figure of its own.

No core ring is needed, because the TopMetal2 straps are the supply pins.

Macro placement
~~~~~~~~~~~~~~~

The nine macros are 6.68 mm wide in all, more than the core width, so they
cannot line the north and south edges in two strips. The fine banks line
the middle of both long edges, the coarse banks the east end of both long
edges, and the shot buffers and WD stand upright at the west end. Every
macro has its signal pins on Metal2 along the south edge of its LEF
outline, so R0 puts the pins south, MX north, R90 east and R270 west. The
table gives the lower left corner of each placed outline in core
coordinates.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Pins face
     - Lower left (um)
     - Place
   * - SB0
     - R90
     - east
     - 0.00, 306.18
     - west end, upright, centred in height
   * - SB1
     - R270
     - west
     - 491.04, 306.18
     - west end, upright, across the loader channel from SB0
   * - WD
     - R90
     - east
     - 742.56, 495.18
     - east of SB1, upright, centred in height
   * - FB00
     - R0
     - south
     - 1,394.40, 1,277.64
     - north strip
   * - FB01
     - R0
     - south
     - 2,198.88, 1,277.64
     - north strip
   * - FB10
     - MX
     - north
     - 1,394.40, 0.00
     - south strip, under FB00
   * - FB11
     - MX
     - north
     - 2,198.88, 0.00
     - south strip, under FB01
   * - CB0
     - R0
     - south
     - 3,415.68, 1,277.64
     - north-east corner
   * - CB1
     - MX
     - north
     - 3,415.68, 0.00
     - south-east corner, under CB0

From west to east the core holds SB0 (0 to 191 um), the loader channel
(300 um), SB1, a 60 um gap, WD (743 to 962 um), the open area west of the
fine strips, the fine strips (1,394 to 2,983 um) with a 20 um gap between
their columns, the open area between the fine and coarse strips, and the
coarse strips (3,416 to 4,200 um). The fine and the coarse strips leave a
band of 1,159 um between them.

The fine banks face each other across the band, where the accumulator,
the reducer, the interpolator and the updater sit, so the 256 read bits of
the four banks enter the band from both sides along 1.57 mm rather than
through one channel. The coarse banks face each other the same way across
the east end, which holds the convolution lanes, so the lanes, the reducer
and the interpolator reach both banks from one open area. WD sits next to
the shot buffers because the build and the update path read shot words and
doses together. The shot buffers face each other across the loader
channel, and the nets between the channel and the band pass SB1 above and
below it, about 300 um each way. Every register that an SRAM output feeds
is placed beside its pin, outside the macro's keep-out. The west corners
above and below the shot buffers hold the AXI4-Lite slave and the register
file, beside their pins.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Place
   * - north
     - ``shot_in_*``
     - 67
     - above the loader channel
   * - north
     - ``core_clk``
     - 1
     - in the 20 um gap between the fine columns
   * - south
     - ``shot_out_*``
     - 67
     - below the loader channel
   * - west
     - ``axil_*``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``,
       ``scan_cfg_in``, ``scan_cfg_out``
     - 129
     - in the stretches beside the two west corners, about 300 um each
   * - east
     - none
     - 0
     -

A north or south pin needs a vertical route into the core, and no signal
layer runs north-south over a macro (Metal4 is blocked and Metal5 runs
east-west), so no pin is placed over a macro strip. That is why ``core_clk``
enters through the gap between the fine columns. The west pins fit the two
corner stretches beside SB0, about 300 um each.

Power grid
~~~~~~~~~~

Signals route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry only the
grid, and the TopMetal2 straps are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch, VDD to VDD (um)
     - Where
     - Connects to
   * - Metal1
     - east-west
     - 0.44
     - 7.56, every second row boundary
     - standard-cell rows
     - TopMetal1, through a via stack at every crossing
   * - Metal5
     - east-west
     - 2.0
     - one pair over the periphery band, one for each 75 um of array or
       part of it
     - over the fine and coarse banks only
     - their Metal4 pins, and TopMetal1
   * - TopMetal1
     - north-south
     - 2.2
     - 75.6, and the macro grids below
     - whole core
     - Metal1, Metal5, Metal4 pins of the upright macros, TopMetal2
   * - TopMetal2
     - east-west
     - 4.0
     - 75.6
     - the full die width, out to the east and west edges
     - TopMetal1

Each macro's supply pins are Metal4 bars, vertical in its LEF outline.
``VDD!`` and ``VDDARRAY!`` connect to VDD and ``VSS!`` to VSS. Most
``VDD!`` bars cover only the periphery band next to the pin edge (38.8 um
deep, 47.0 um for WD) and the ``VDDARRAY!`` bars only the array beyond it,
so each band needs its own stripes. On the fine and coarse banks the
Metal5 stripes cross the bars. On an upright macro the bars run east-west,
parallel to Metal5, so Metal5 would meet them only by chance. Each upright
macro therefore gets a grid of its own: TopMetal1 stripes over the macro,
one pair over the periphery band and pairs over the array no more than
75.6 um apart, with via stacks through Metal5 down to every bar they
cross. The script finds the macros and their bands by query. Since an
upright macro has no Metal5 stripe, all of Metal5 over it is left to the
signals that cross it.

Static IR drop must stay within 3% per rail (36 mV at 1.2 V). We estimate
the block at about 100 mW at full activity. The macros take about 60 mW in
the interpolate phase (a read of a 256x64 bank costs about 50 pJ in the
kit's Liberty files), and the logic and the clock tree the rest. That is
about 83 mA a rail. With each TopMetal2 strap fed only at its two ends, a
strap of 10 um x 3,318 um (4.8 ohm) carrying 8.3 mA drops 8.3 mA x 4.8
ohm / 8 = 5 mV at its middle. The TopMetal1 stripes, the via stacks and
the Metal1 rails add about 2 mV, so we expect under 8 mV per rail. These
are estimates until the sign-off IR run with the workload's activity.
