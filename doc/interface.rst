Reutlingen-PEC interface
========================

The block has two 64-bit valid/ready shot links on ``core_clk``, an
AXI4-Lite slave on ``cfg_clk``, two resets and the scan ports. The
function behind them is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 8.333 ns
   * - ``cfg_clk``
     - in
     - 1
     -
     - west
     - configuration clock, ``core_clk`` divided by 2, rising edges aligned
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - west
     - configuration reset, active low
   * - ``shot_in_valid``
     - in
     - 1
     - ``core_clk``
     - north
     - shot word valid
   * - ``shot_in_ready``
     - out
     - 1
     - ``core_clk``
     - north
     - block takes the word at a rising edge with both high
   * - ``shot_in_data``
     - in
     - 64
     - ``core_clk``
     - north
     - shot word
   * - ``shot_in_last``
     - in
     - 1
     - ``core_clk``
     - north
     - last shot of the tile
   * - ``shot_out_valid``
     - out
     - 1
     - ``core_clk``
     - south
     - corrected word valid
   * - ``shot_out_ready``
     - in
     - 1
     - ``core_clk``
     - south
     - receiver takes the word
   * - ``shot_out_data``
     - out
     - 64
     - ``core_clk``
     - south
     - shot word with corrected dose
   * - ``shot_out_last``
     - out
     - 1
     - ``core_clk``
     - south
     - last shot of the tile
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1
     - ``cfg_clk``
     - west
     - write address handshake
   * - ``axil_awaddr``
     - in
     - 12
     - ``cfg_clk``
     - west
     - byte address
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1
     - ``cfg_clk``
     - west
     - write data handshake
   * - ``axil_wdata``
     - in
     - 32
     - ``cfg_clk``
     - west
     - write data
   * - ``axil_wstrb``
     - in
     - 4
     - ``cfg_clk``
     - west
     - byte strobes
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1
     - ``cfg_clk``
     - west
     - write response handshake
   * - ``axil_bresp``
     - out
     - 2
     - ``cfg_clk``
     - west
     - OKAY (0) or SLVERR (2)
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1
     - ``cfg_clk``
     - west
     - read address handshake
   * - ``axil_araddr``
     - in
     - 12
     - ``cfg_clk``
     - west
     - byte address
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1
     - ``cfg_clk``
     - west
     - read data handshake
   * - ``axil_rdata``
     - out
     - 32
     - ``cfg_clk``
     - west
     - read data
   * - ``axil_rresp``
     - out
     - 2
     - ``cfg_clk``
     - west
     - OKAY (0) or SLVERR (2)
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - west
     - test mode, bypasses the reset synchronisers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - ``core_clk``
     - west
     - core chains
   * - ``scan_cfg_in``, ``scan_cfg_out``
     - in, out
     - 1
     - ``cfg_clk``
     - west
     - configuration chain

Register map
------------

Addresses are byte addresses. ``axil_awaddr[1:0]`` and ``axil_araddr[1:0]``
are ignored. Bits not listed read as zero and ignore writes. A byte whose
``axil_wstrb`` bit is clear keeps its value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ``COMMIT``
     - 0
     - write 1 to commit the live registers; reads 1 from the write's response until the core has loaded the set; a write of 0 does nothing and answers OKAY, also while a commit is pending
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - [0] ``BUSY``, [8] ``NOLAST``, [9] ``SAT``, [10] reserved
     - 0
     - ``BUSY`` is set while the engine works on a tile. ``NOLAST`` and
       ``SAT`` are sticky and cleared by writing 1. Bit 10 reads zero.
   * - 0x008
     - ``PASSES``
     - RW
     - [1:0]
     - 3
     - passes per tile, 1 to 3
   * - 0x00C
     - ``ETA``
     - RW
     - [15:0]
     - 0x2000
     - backscatter ratio
   * - 0x010
     - ``K16``
     - RW
     - [15:0]
     - 0x2000
     - 16x16 level weight
   * - 0x014
     - ``TARGET``
     - RW
     - [15:0]
     - 0x0800
     - target exposure
   * - 0x018, 0x01C, 0x020
     - ``TAP32_0`` to ``TAP32_2``
     - RW
     - [15:0]
     - 0x6000, 0x4000, 0x1000
     - taps of the 32x32 level
   * - 0x024, 0x028, 0x02C
     - ``TAP16_0`` to ``TAP16_2``
     - RW
     - [15:0]
     - 0x6000, 0x4000, 0x1000
     - taps of the 16x16 level
   * - 0x030
     - reserved
     - RO
     -
     - 0
     - reads zero, writes ignored with OKAY
   * - 0x034
     - ``BUILD_CYCLES``
     - RO
     - [15:0]
     - 0
     - cycles of the last finished build phase, flush included
   * - 0x038
     - ``TILE_CYCLES``
     - RO
     - [15:0]
     - 0
     - cycles of the last finished tile, from its start to its last shot leaving the updater

Any other address answers SLVERR, with read data zero, and a write to it
changes nothing. A write to ``PASSES`` whose resulting value is outside 1
to 3 answers SLVERR and changes nothing. A write of ``COMMIT`` = 1 while a
commit is pending answers SLVERR and changes nothing. A write to a
read-only register or bit answers OKAY and changes nothing, except that
writing 1 to a sticky bit of ``STATUS`` clears it. Registers read back
their live value, which reaches the engine only through a commit.
``BUILD_CYCLES`` and ``TILE_CYCLES`` count from the cycle of the phase's or
tile's start pulse up to, but not including, its end cycle, and stop at
0xFFFF.

AXI4-Lite behaviour
-------------------

The slave takes one write and one read at a time. A write is accepted when
both ``axil_awvalid`` and ``axil_wvalid`` are high. ``axil_awready`` and
``axil_wready`` then rise together for one cycle, and the response follows
on ``axil_bvalid``. The next write is taken only after the response has
been accepted. A read is accepted with ``axil_arready`` for one cycle, and
the data follows on ``axil_rvalid``, held until ``axil_rready``.

A read and a write can run together. When both are accepted in the same
``cfg_clk`` cycle and name the same register, the read returns the value
from before the write.

Shot links
----------

A word moves on either link at a rising edge of ``core_clk`` at which
valid and ready are both high. A tile is a run of words ending with the
one whose ``last`` is high, or with its 512th word. The loader fills the
two shot buffers in turn, and ``shot_in_ready`` is low while the buffer
it would fill next still holds a tile that the engine has not released.
Once a tile's first word is taken, ``shot_in_ready`` stays high until its
last word is taken, unless ``core_rst_n`` falls. The engine releases a
shot buffer in the cycle after the last pass's ``interp_done``, ten cycles
before the tile's end cycle, so the next tile's first words can be taken
while the last corrected shots are still on the update path.
On the corrected link, once ``shot_out_valid`` is high it stays high,
with ``shot_out_data`` and ``shot_out_last`` unchanged, until the receiver
takes the word. Corrected words leave in arrival order, one tile after
another.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI read and write accepted in the same ``cfg_clk`` cycle
     - Both complete. If they name the same register, the read returns
       the value from before the write.
   * - write to a live register while a commit is pending
     - The live register takes the write and reads it back. The committed
       set keeps the values of the pending commit, and the new value
       reaches the core only through a later commit.
   * - write of ``COMMIT`` = 1 while a commit is pending
     - SLVERR, and nothing changes. ``COMMIT`` keeps reading 1.
   * - commit near a tile start
     - Every tile runs with one whole committed set, never a mix of two.
       With the commit write's handshake at ``core_clk`` edge H, a tile
       whose start pulse begins at edge H + 4 or later gets the new set,
       and one that starts earlier keeps the set that the core holds. The
       first tile after a reset of either domain loads the committed set
       from before the commit when its pulse begins before H + 2. When it
       begins at H + 2 or H + 3, the tile waits until the new set can be
       copied, loads it at edge H + 5 and starts its first build there, so
       its ``TILE_CYCLES`` is two or one higher. ``COMMIT`` reads 1 until the
       core has loaded the new set at a tile start and its answer has
       reached the configuration domain.
   * - ``cfg_rst_n`` falling near a commit or a sticky clear
     - Every tile runs with one whole set: the set from before the commit,
       the new one, or the defaults. A sticky clear whose write the reset
       meets clears its bit if the write's response completes, and may or
       may not clear it otherwise.
   * - ``shot_in_ready`` low
     - No word is taken. The sender keeps its word until an edge with
       both high.
   * - ``shot_out_ready`` low
     - The word on the port stays there. The skid buffer takes the
       shots already on the update path, and the path takes no new shot
       unless the skid buffer has room for every shot on it, so the
       engine waits in the last pass and no word is lost or reordered.
       ``TILE_CYCLES`` grows by the wait.
   * - sticky event in the core cycle in which its bit is cleared
     - The event wins, and the bit stays set.
   * - write of 1 to a sticky bit that is already clear
     - The bit stays clear, and the response is OKAY.
   * - loader and engine
     - They never use the same shot buffer. The loader writes only the
       buffer that the engine does not own.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchroniser in its own domain. Each domain leaves reset two of its own
cycles after its pin rises. An access presented in the first cycle after
a pin rises waits, with the ready outputs low, until its domain has left
reset, and is then taken as usual. Each reset must be held low for at
least 16 ``core_clk`` cycles (8 ``cfg_clk`` cycles) with both clocks
running, because some registers are cleared synchronously while the pin
is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``core_rst_n`` alone
     - The loader, the sequencer and every engine unit return to idle, so
       every tile that has not fully left the block is dropped.
       ``shot_in_ready`` and ``shot_out_valid`` are low from the pin
       onwards. Status, sticky bits and the cycle counters clear 8 core
       cycles after the pin falls. AXI reads of ``STATUS``,
       ``BUILD_CYCLES`` and ``TILE_CYCLES`` return their reset values from
       two ``cfg_clk`` cycles after the pin falls until the configuration
       side sees the release, and a read whose address is accepted in the
       first two ``cfg_clk`` cycles after the pin falls returns the value
       from before the reset. The AXI port keeps working, and a commit taken
       meanwhile stays pending. At the first tile start after the reset the
       core loads the committed set, and a pending commit then completes.
   * - ``cfg_rst_n`` alone
     - The AXI ready outputs are low from the pin onwards and a transfer
       in flight is dropped. The live registers return to their defaults
       at once. The committed set returns to the defaults and ``pending``
       clears 4 ``cfg_clk`` cycles after the pin falls. The core goes on
       with its tiles on its shadow set and keeps its status and sticky
       bits. From the third ``core_clk`` edge after the pin falls (the
       fourth when the pin falls inside the first synchroniser stage's
       setup window) until two ``core_clk`` edges after it rises, it takes
       no shadow copy and ignores the clear toggles. A tile that starts
       before then runs with the set it had or with the committed set from
       before the reset reached the configuration domain. At the first
       tile start after the reset the core loads the committed set, so it
       runs with the defaults from then on.
   * - both together
     - Both of the above. The first tile after the resets runs with the
       defaults unless a commit has been made in between.

.. list-table::
   :header-rows: 1

   * - Port or register
     - Value in reset
     - Reset by
   * - ``shot_in_ready``, ``shot_out_valid``
     - 0, from the pin
     - ``core_rst_n``
   * - ``axil_awready``, ``axil_wready``, ``axil_arready``
     - 0, from the pin
     - ``cfg_rst_n``
   * - ``axil_bvalid``, ``axil_rvalid``, ``axil_bresp``, ``axil_rresp``,
       ``axil_rdata``
     - 0
     - ``cfg_rst_n``
   * - ``shot_out_last``
     - 0
     - ``core_rst_n``
   * - ``shot_out_data``
     - undefined until the first word is valid
     - none
   * - ``CTRL.COMMIT`` (``pending``)
     - 0
     - ``cfg_rst_n``
   * - ``PASSES`` to ``TAP16_2``, live and committed
     - the defaults of the register map
     - ``cfg_rst_n``
   * - ``STATUS``, ``BUILD_CYCLES``, ``TILE_CYCLES``
     - 0
     - ``core_rst_n``
   * - the core's shadow set
     - the defaults after a core reset, then loaded from the committed set
       at the first tile start after either reset
     - either
