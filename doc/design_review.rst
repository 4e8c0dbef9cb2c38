Design review
=============

Before design work the plan was worked through against the requirements
by readers who had no part in it. Each row below is a fault shown with a
concrete case. R1 to R11 were found in the architecture, S1 to S6 in
the specification that followed it, U1 to U7 in the update path's
schedule after it was changed to meet the 14-cycle bound, and C1 and C2 in
the configuration crossing after RTL freeze. The plan carries every fix, and no
requirement was eased. Bench runs are named as in the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - The deposit reads a fine word at ``t`` and writes it at ``t + 2``,
       and a read meeting a write stalls. 512 shots in one cell then stall
       510 times (build 1,024 cycles, tile 6,528), and random positions
       average 641 cycles a build.
     - No read for a word whose valid bit is clear or that is still in
       flight, and a merging write buffer of four words for each fine bank
       that writes back in free bank cycles. The worst case, two cycles a
       shot, is stated in the specification.
     - build run (one cell, row scan, contact array, random, one bank),
       each against the model, with ``FIGURE build_cycles``
   * - R2
     - high
     - The coarse phases are bound by the two single-port coarse banks as
       well as by the lanes. The first plan's fold needed 64 reads with no
       free slot (second pass at least 288 cycles, tile at least 5,088),
       and its figures for five and six lanes were wrong.
     - The budget is kept in port slots, and the specification gives the
       port-slot table and the figures for LANES = 3 to 6.
     - workload run, ``FIGURE tile_cycles`` held to 5,000 by the goal
   * - R3
     - medium
     - Folding the upsampled 16x16 level into the 32x32 map changes the
       function. A 3x3-cell block at full density reads 0.686 through the
       map against 0.766 directly, and a single cell reads 16% low.
     - No fold. The interpolator reads both filtered coarse levels at the
       shot position, with a two-word window for each level and bank.
     - every run, bit-exact against the model
   * - R4
     - medium
     - On the last pass the interpolator and the output streamer read the
       single-port shot buffer in the same cycle (shot 20 and shot 6 in
       cycle 20).
     - Each shot word is read once a pass and its non-dose fields travel
       down the update path, so the streamer has no buffer port.
     - workload run, every output word checked field by field
   * - R5
     - medium
     - Back-pressure on ``shot_out_ready`` stalls the engine. A receiver
       that takes one shot every 12 cycles stretches a tile to about
       10,650 cycles.
     - A skid buffer of 16 words. The integration notes require the
       receiver to take a tile's burst at up to one shot a cycle for full
       rate.
     - paced and stall runs, output checked and rate reported
   * - R6
     - medium
     - A configuration change written as two registers 60 ``cfg_clk``
       cycles apart straddles a tile start in about 2% of cases, and that
       tile runs with a new ratio and an old target (doses about 12% low).
     - A commit bit. The core copies the whole committed set at a tile
       start, and the commit reads as pending until then.
     - config run, register writes across tile starts
   * - R7
     - medium
     - The copy at a tile start reaches the previous tile's last 8 to 10
       shots still in the updater, and a target change gives them a 12.5%
       dose error.
     - A tile starts only after the previous tile's last shot has left
       the updater.
     - config run, target changed between two tiles
   * - R8
     - medium
     - A one-cycle core event (512th shot without last, a clamped shot)
       sampled by the 60 MHz register file is lost in half the cases.
     - Sticky bits live in the core domain and are read across as levels.
     - sticky run, events on both phases of ``cfg_clk``
   * - R9
     - medium
     - ``cfg_rst_n`` alone clears the register file at any instant, and
       the core's copy at a tile start can take a torn value (a pass
       count of 1 clearing to 3).
     - Each domain sees a synchronised flag for the other domain's reset.
       No copy is taken while the configuration domain is in reset, core
       status reads as its reset value while the core is in reset, the AXI
       ready outputs are low from the reset pin, and the specification
       gives the minimum reset lengths.
     - reset_core, reset_cfg and reset_both runs
   * - R10
     - medium
     - Upright macros have their Metal4 supply pins running east-west,
       parallel to the Metal5 stripes, so the grid reaches them only by
       chance.
     - Upright macros get a grid of their own, TopMetal1 stripes over
       their pins with via stacks to Metal4, placed by query.
     - sign-off macro, power grid and IR drop checks
   * - R11
     - low
     - Shift mode had ``cfg_clk`` at 80 ns, so the configuration chain
       shifted at 12.5 MHz against the required 25 MHz.
     - In test mode the tester drives both clock pins at 40 ns.
     - scan shift simulation of every chain at 40 ns, sign-off timing in
       ``shift``
   * - S1
     - high
     - At four lanes, counting the 16x16 first pass and the 14-cycle drain
       of every pass, a tile took at least 3 x (2N + 640 + 14) = 5,034
       cycles.
     - The 16x16 first pass has a lane of its own inside the reduce, the
       next build overlaps the drain, and LANES is held at 4. A tile now
       takes about 4,709 cycles without stalls.
     - workload run, ``FIGURE tile_cycles``, and the model's estimate
   * - S2
     - high
     - Deposits go to the cell under the shot centre, but the interpolation
       put cell values at cell corners, which misplaces a shot's own
       exposure. At ``x = y = 10 + 63/64`` the shot's own cell gets a
       weight of 1/4096.
     - Cell values sit at cell centres, each level is interpolated at
       ``x - 0.5`` in its own cell units, and cells outside the grid read
       as zero.
     - the model's unit test, edges run
   * - S3
     - medium
     - The core could run with a set that was never committed, either a
       copy of the live registers taken in the middle of a write, or the
       defaults after a core reset while the AXI side held kernel A.
     - A committed set in the configuration domain, a commit refused while
       one is pending, and a reload of the committed set at the first tile
       start after a commit or after either reset.
     - config run, reset runs
   * - S4
     - medium
     - A configuration reset could tear the shadow copy, because the
       blocking flag reached the core two edges late.
     - The registers that cross between domains clear synchronously, only
       after the other domain has seen the reset flag (4 ``cfg_clk``
       cycles, 8 ``core_clk`` cycles), and every reset lasts at least 16
       core cycles.
     - reset runs
   * - S5
     - medium
     - A tile written in columns at two-cell pitch fell below the column's
       rate with words that held one row, costing 384 extra build cycles
       and 256 interpolation misses a pass.
     - Fine words hold 2x2 cells of their bank, and the coarse levels are
       read through two-word windows with one free read a bank per shot.
     - workload run (it contains such a tile), build run
   * - S6
     - medium
     - The write-1-to-clear strobe lasted two core cycles and could erase
       an error raised in its second cycle.
     - A clear toggle per sticky bit, one core cycle of clear for each
       change, and an event in that cycle wins.
     - sticky run
   * - U1
     - medium
     - A shot held at the head for ``h`` cycles makes the two shots already
       read behind it ``h`` cycles late too. They need no read but leave
       the head one a cycle after it, so a hold pushes three shots past 14
       cycles.
     - None in this schedule. Only positions known before the buffer read
       would remove it, and the plan lists the longer paths as a miss of
       the 14-cycle requirement.
     - ``make schedule`` (a listed miss), edges run tile 15
   * - U2
     - medium
     - A first shot at a word boundary of both levels (x = y = 16.0) needs
       four coarse words a bank and would leave the head in its cycle 3.
     - None needed. The first shot's reads start at ``interp_start``, one
       cycle before its buffer read, so four reads a bank end in its head
       cycle. The specification now says so.
     - edges run tile 15
   * - U3
     - high
     - If the coarse windows kept their words between passes, the one shot
       of a one-shot tile would find pass 1's ``V32`` and ``V16`` words in
       pass 2 and get a wrong dose.
     - The windows are cleared when the last shot of a pass leaves the
       head, and the prefetch stops with it. The specification states both.
     - edges run tiles 0, 11 and 12, each against the model
   * - U4
     - high
     - If the next build started once the last shots had made their coarse
       reads, a shot waiting behind a held head would make its fine reads
       after the build had cleared the valid bits.
     - The next build starts only after the last shot's fine reads, and the
       specification says so.
     - edges run tile 13, against the model
   * - U5
     - medium
     - A lookup behind a held head could take a window entry of the shot
       between its lookup and its pick (x = 16.0, 48.0 and 32.0 on one row
       need six ``V32`` words of CB0 for four entries).
     - A missing word takes an entry that neither the last shot looked up
       nor the prefetch holds. Older shots' entries are free, because a
       read made from then on lands after they have picked their cells. The
       specification states the rule.
     - edges run tile 14, against the model
   * - U6
     - low
     - The prefetch rules (step of the first prediction, predictions off
       the grid, read order) were not stated fully, so the model could not
       count the stalls from the same rules.
     - The model follows the RTL's prefetch and comes within 9 cycles of
       the RTL on every tile. The stall count is not held by the plan
       beyond the 5,000-cycle tile budget.
     - workload run, ``FIGURE tile_cycles``
   * - U7
     - low
     - Below 16 shots the next build waits for an empty path, so a pass
       takes ``2N + 547 + f + sb + si``, not ``2N + 537``.
     - Stated in the specification's cycle budget.
     - edges run (one-shot tiles), against the model's estimate
   * - C1
     - high
     - ``cfg_rst_n`` falls just before the ``cfg_clk`` edge that takes a
       commit. The reset reaches some live bytes before the edge and the
       write handshake after it, so the committed set takes a mix of new
       values and defaults. The core's flag of the reset rises one or two
       core edges later, and a tile start in between copies the mix. A
       sticky clear decided at that edge acts in the next core cycle.
     - The commit and the sticky clears are registered for one ``cfg_clk``
       cycle before they act, and the core takes no copy in the two core
       cycles after a capture (``settling``), by which time its reset flag
       is set. Stated in the specification (Configuration commit, Resets).
     - configuration unit bench, reset meeting a commit with the skew
       forced (``make config-unit``, with the fix taken out as its bad
       input)
   * - C2
     - high
     - C1's fix drops every copy inside ``settling``, also the reload that
       a reset leaves due. After ``core_rst_n`` alone, software commits a
       new set with the handshake at core edge H, and the first tile's
       start pulse begins at H + 2 or H + 3. The tile then runs on the
       shadow registers' reset values, a set that is neither the committed
       one nor the new one. After ``cfg_rst_n`` alone it runs on the set
       from before the reset.
     - A tile that owes a reload and starts inside ``settling`` waits in
       its load cycle until ``settling`` falls and then loads the new set
       (``load_wait``). A configuration reset that reached the capture has
       set the core's flag by then, which ends the wait without a load.
       Stated in the specification (Tile schedule, Configuration commit).
     - bench run ``reset_both``, its reload sweep (commit swept around the
       first tile's last word after each reset alone); configuration unit
       bench for C1

C2's fix was worked through the same way, against the requirements and the
specification alone, with each reset followed by a commit swept from three
edges before to four after the first tile's start, a reset of the other
domain during the wait, and both resets together. The cases it raised were
gaps of the text, not of the design: the specification now states that
``capture`` and ``settling`` have no asynchronous reset, that only the
clock gates of groups with an asynchronous reset open during reset, the
shadow registers' reset value, the tile that starts while the flag of the
configuration reset is set, and the ``TILE_CYCLES`` of a tile that waits.

The plan was also checked on points that held: the macro area (0.948 mm2)
and total width (6.68 mm), a core near 3.3 x 1.1 mm that fits the macros
with channels, the fine neighbourhood of one word a bank, the read register
budget of the 512-word macros, the one-cycle deposit loop, the port
budgets, the 14-cycle update path, the 1.0 ns kept for each late change,
and a static IR drop well under 3% on this grid. Neighbourhoods at the
grid edge, an exposure of zero, a pass count of 0 and unmapped addresses
are not faults. Their outcomes are stated in the specification.
