# Reutlingen-PEC

Reutlingen-PEC is the proximity effect correction engine of a variable-shaped-beam mask writer, as one block
(`pec`) in IHP SG13G2 at 120 MHz. It takes 64-bit shots in tiles of up to 512, builds a density map of each tile
in a 64x64 fine grid and two coarse levels, blurs the coarse levels with a 5x5 separable Gaussian, reads the
exposure back at every shot and rescales its dose, three passes a tile. Corrected shots leave on a second 64-bit
link. Kernel taps, backscatter ratio, target exposure and pass count sit behind an AXI4-Lite port. The block holds
nine SRAMs.

![Routed layout](runs/pec_routed.png)

The picture is the routed base of RTL b75f571 (run pec_s30, the close stage on the post-route stage of runs pec_s29,
pec_s29b and pec_s30), in the 4263.84 x 1421.28 um die: the nine SRAMs in light
green, with the fine banks along the middle of both long edges, the coarse banks flat at the east end, and the shot
buffers and WD upright at the west end. Shot link pins are at the north-west, the corrected link at the south-west
and AXI4-Lite at the west end. It is `make routed-image`, a reduced copy of the close stage's final routing picture. The
placed picture coloured by unit is in [runs/README.rst](runs/README.rst).

The plan is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the test plan in [doc/verification.rst](doc/verification.rst), the flow in
[doc/flow.rst](doc/flow.rst), the integration notes in [doc/integration.rst](doc/integration.rst) and the review
table in [doc/design_review.rst](doc/design_review.rst).

## RTL freeze

The RTL is frozen at commit b75f571. It moved there from 3144495 for one reason, the first tile after a reset:
a tile that owed the reload after either reset and started in the two core cycles after a commit's capture ran on
the shadow registers as they stood, their reset values after a core reset or the set from before a configuration
reset (design review C2). Such a tile now waits in its load cycle for the new set (specification, Configuration
commit). Before that, the RTL moved from 0ac3bcd to 3144495 for a configuration reset that meets a commit: a
`cfg_rst_n` that reaches the configuration registers at different times could leave the committed set half reset at
the commit's edge, and a tile starting in the next one or two core cycles ran with that mix (design review C1). The
commit and the sticky clears are registered for one `cfg_clk` cycle, and the core takes no copy in the two core
cycles after a capture. Before that, the RTL moved from 2df0b7a
to 0ac3bcd for one reason, the update path's latency: the
requirement allows at most 14 cycles from a shot's buffer read to its new dose written back, and 92% of the workload's
shots took 15. Commit f55524e changes the interpolator's schedule (specification, Interpolate and update), and
0ac3bcd forms the shot count's compares in registers, since the new control missed setup by 0.229 ns after the clock
tree of run route_7. The outline is unchanged. Utilization counts the placed standard cells (scan registers, placement
repair buffers and ties included, fillers and taps aside) and the macros over the core. The netlist of 2df0b7a placed
1.764 mm2 of cells and 0.948 mm2 of macros, and 46% at 3:1 gives the outline below (specification, Floorplan). The
netlists of f55524e and 0ac3bcd place at 46.4% (runs route_7 and route_8). The outline is fixed in `flow/config.mk` and held by the
specification's goal on die area and the goal on aspect in `signoff/pec.toml`.

| | Width (um) | Height (um) | Area (mm2) |
|---|---|---|---|
| die | 4,263.84 | 1,421.28 | 6.060 |
| core, origin (31.68, 11.34) | 4,200.48 | 1,398.60 | 5.875 |

## Base database

The base of RTL b75f571 is `build/pec/postroute.odb`, signed off in run pec_base_s30 (SIGNOFF PASS, 29 checks
pass, setup +0.044 ns, hold 0.077 ns at the fast corner, commit 161a220). `make -j 2 signoff BUILD=build/pec` started
from an empty build folder at commit b75f571 (run pec_s29) and went on at commit 93286d7 (run pec_s29b), whose
post-route stage keeps each round's result under a stamp of its own; rounds 1 and 2 ended there. Run pec_s30 (`make
postroute` at commit 5a815b8, 8 threads) went on from the stamp of round 2: round 3 read +0.018 ns on sign-off's
extraction and ended at +0.044 ns, and the close stage sized nothing (+0.044 ns on sign-off's extraction of round
3's result). Its route session ran all the same, because its list of changed instances holds one empty line, which
the stage's test for an empty file does not see; that cost about 15 minutes and changed no timing figure. The base's sign-off and its
own checks then ran inside `make -j 2 signoff BUILD=build/pec SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record` at commit
161a220, beside the clamp's ECO stage (runs/rebuild_b75f571.rst). Routing has 0 violations, 0 antenna nets and 0
overflow. The own checks pass on it: scan shift, floorplan (on `placed.odb` too), clock trees, late-change reserve,
reset state and the clock window (-0.213 to +0.186 ns); the schedule check fails on its listed miss.

The base of RTL 3144495, which lacks the mend of design review C2, was `build/pec/postroute.odb` before this one,
signed off in run pec_base (commit e1d272d, SIGNOFF PASS, 29
checks pass, setup +0.014 ns and hold 0.053 ns). It is the post-route stage of run pec_mend (`make postroute
BUILD=build/pec` from an empty build folder at commit 1353ccd, 8 threads) followed by the close stage of commit
e1d272d (run pec_close, runs/base_close_3144495.rst). The post-route stage's own result, kept as `rounds.odb`, failed
sign-off by 0.0019 ns on one endpoint from `sb_select` (run pec_rounds), and the close stage sized one buffer on that
path. Routing has 0 violations, 0 antenna nets and 0 overflow. The own checks pass on it: scan shift, floorplan (on
`placed.odb` too), clock trees, late-change reserve and the clock window (-0.104 to +0.264 ns).

The base of RTL 0ac3bcd was build p17 (route_8's final database and three rounds of the post-route stage, rounds 1
and 2 at commit 0e2c93d and the closing round at dd19cbd, runs/closing_round_p17.rst), signed off in run p17, and both
revisions were built on it as build p18. Those databases are no longer in the build folder, and the figures of the
Targets table that name p17 or p18 belong to RTL 0ac3bcd.

## Targets and results

| Target | Goal | Result | Where |
|---|---|---|---|
| Bench, bit-exact against the model | every run passes | 11 of 11 runs (15 of 15 items); each of the 36 tiles of the case files takes exactly the model's build and tile cycles, now that the model runs the schedule cycle by cycle with the update path's prefetch | RTL 0ac3bcd, `signoff run --only bench` (run model_exact_h31); on RTL 3144495 15 of 15 items again (runs bench_mend, ci_eb5fd95); on RTL b75f571 with the reload sweep in reset_both 15 of 15 items (run ci_5dfff0f), and the sweep fails on RTL 3144495 (run bench_reload) |
| Tile at 4 lanes, any legal stream | at most 5,000 cycles (12 Mshot/s) | miss: the workload, in writing order, takes 4,870 cycles at most (bench_tile_cycles, 4,864 before the schedule change); other legal streams take longer, up to 10,834 cycles (5.7 Mshot/s): 10,832 for the last stream of the specification's worst cases, and two more for the first tile after a reset whose start meets a newly captured set | RTL 0ac3bcd and 3144495 (run bench_mend), specification (Worst cases and throughput); pending row `tile_limit` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | RTL 0ac3bcd, and 3144495 with the same four survivors (run ci_eb5fd95); survivors in doc/verification.rst, Mutants; RTL b75f571 the same four (runs headbench_b75f571, ci_5dfff0f) |
| Line and branch coverage | 90% | 99.7% of lines, 99.6% of branches | RTL 0ac3bcd, and 3144495 (1,585 of 1,590 lines, 531 of 533 branches, run ci_eb5fd95); RTL b75f571 with the reload sweep 99.7% and 99.6% (run ci_5dfff0f) |
| Logic cells (buffers and ties aside) | planned 105,000 (size bar 157,500) | 104,725 at RTL 2df0b7a (size passes, run size_p8); 119,323 by unit with the hierarchy kept (specification, Size) | `scripts/synth_units.sh` |
| Update path | at most 14 cycles from the shot buffer read | workload 10,857 of 12,288 shots in 14, 1,431 in 15 or 16 (all 12,288 took 15 to 19 before); build run 6,484 of 13,968 shots over, longest 23 (2,305 of them among the 2,316 shots of random_tiles.hex, which joined the build run at c9db105) | `make schedule` fails, a listed miss; CI holds it with `make schedule-listed` |
| Deposit loop | one cycle | 1,533 same-cell shots back to back, no stall | `make schedule` |
| Utilization (placed cells and macros over the core) | 46% on the placed database | 46.4% placed (route_8); routed fill reported apart, 49.7% on the base of RTL b75f571 (run pec_base_s30; 49.6% on RTL 3144495) | `scripts/check_floorplan.tcl` |
| Outline | 3:1, fixed at RTL freeze | die 4263.84 x 1421.28 um (6.060 mm2), core 4200.48 x 1398.60 um | `flow/config.mk`, die-area goal in the limits, aspect goal in `signoff/pec.toml` |
| Output stage reserve, slow corner | measured ECO delay plus 0.3 ns: 0.97 ns interpolator, 0.58 ns updater; 1.0 ns held | base of RTL b75f571 (sign-off's SPEF of run pec_base_s30): 1.147 ns interpolator, 1.057 ns updater, pass; RTL 3144495 1.139 and 1.126 ns. Both changes as laid out take more than this reserve (1.65 and 1.90 ns after their taps); the revisions pass only since their ECO also removes base buffers and sizes base gates on the tapped paths (revision rows) | `scripts/reserve_check.tcl`, runs/base_close_3144495.rst |
| Scan | 8 core chains and 1 cfg chain | shift passes at 40 ns on the base of RTL b75f571 (run pec_base_s30: 11,685 registers, 9 chains: 7 of 1,420, 1 of 1,415, the cfg chain 330), and on CI's placed database | `scripts/scan_shift.sh` |
| Clock trees | insertion 4.0 ns, spread 1.0 ns, clocks within 0.25 ns, SRAMs within 0.5 ns of their read registers | base of RTL b75f571 (SPEF of run pec_base_s30): pass; core_clk insertion 3.178 ns mean (3.614 ns max), spread 0.877 ns, cfg_clk's mean 0.058 ns before core_clk's, every SRAM within 0.384 ns (FB11) of its read registers | `scripts/clock_check.tcl` |
| Clock phase window at the boundary | `cfg_clk` may reach its pin 0.05 ns before or after `core_clk` | base of RTL b75f571: -0.213 to +0.186 ns, bound by hold at the fast corner on both sides (run pec_base_s30); rounding -0.213 to +0.187 ns, clamp -0.213 to +0.189 ns (runs pec_rounding_s31, pec_clamp_s31); RTL 3144495 -0.104 to +0.264 ns | `scripts/clock_window.sh`, doc/integration.rst (Phase at the boundary) |
| Global route overflow | 0 | base of RTL b75f571 (run pec_s29): 0 in the first route and after the repair (24.2% use); RTL 3144495 (run pec_mend) 0, and 0 in every ECO route | runs/rebuild_b75f571.rst, runs/rebuild_3144495.rst |
| Detailed route | no violation | base of RTL b75f571: 0 violations and 0 antenna nets after the route stage, the post-route rounds and the close stage (runs pec_s29, pec_s29b, pec_s30); sign-off's routing and antenna checks pass (run pec_base_s30) | runs/rebuild_b75f571.rst |
| Routed setup and hold, both modes (sign-off) | met at slow and fast | base of RTL b75f571 (run pec_base_s30): setup +0.044 ns (slow, func, `sb1.rdata[49]` to `window_tag[18]`), shift +0.235 ns (recovery from `core_rst_n`); hold 0.077 ns at fast in both modes; no capacitance or slew pin. RTL 3144495 (run pec_base): +0.014 ns and 0.053 ns | runs pec_base_s30 and pec_base, runs/rebuild_b75f571.rst |
| DRC (sign-off) | no marker | base of RTL b75f571 (run pec_base_s30), the kit's main rules (590 rules): none. The extra rules have not run on RTL b75f571 or 3144495. On p17 of RTL 0ac3bcd (run p17_extra_drc) LU.a, LU.d, LU.d1, the 88-rule deck and the nwell and nbulay tables had none; the 179-rule deck and LU.c/LU.c1 had not finished after 3 h 05 min, nor the front-end tables after 8 min | runs pec_base_s30, p17_extra_drc |
| Sign-off | SIGNOFF PASS | base of RTL b75f571 (run pec_base_s30, -j 4 inside `make -j 2 signoff` beside the clamp's ECO stage, 13:26 to 14:38, --record, commit 161a220): SIGNOFF PASS, 29 checks pass, among them slack, clocks, DRC, LVS, routing, antenna, equiv, gatesim (22 of 22), bench (15 of 15), coverage, mutants, electrical and IR (0.17% on VDD, 0.16% on VSS); not applicable: frozen, rebuilt, levels, faults, record. Base of RTL 3144495 (run pec_base, commit e1d272d): SIGNOFF PASS, 29 checks | runs/rebuild_b75f571.rst, runs/signoff.csv |
| Rounding revision (pec_rounding) | SIGNOFF PASS at the same limits, at most 300 cells added or moved, zero overflow | RTL b75f571: SIGNOFF PASS, 30 checks (run pec_rounding_s31, ECO stage at commit af21141, sign-off at 0e55fdc, -j 4, --record): setup +0.044 ns (the base's own path; the rounding's own worst +0.055 ns, `column_fy[13]` to `level_fine[15]`), hold 0.077 ns, shift +0.234 ns, IR 0.17%; 207 cells added, 23 removed, 3 moved, 7 resized (217 counted of 300); ECO route 0 violations, 0 antenna nets; scan shift, floorplan, clock checks and clock window pass | runs/revisions_b75f571.rst, runs/signoff.csv |
| Clamp revision (pec_clamp) | as the rounding | RTL b75f571: SIGNOFF PASS, 30 checks (run pec_clamp_s31, as the rounding): setup +0.023 ns (the base's own path `sb1.rdata[49]` to `window_tag[18]`; the clamp's own worst +0.025 ns into `handover_word[14]`), hold 0.060 ns, shift +0.213 ns, IR 0.17%; 231 cells added, 65 removed, 22 moved, 29 resized (282 counted of 300); ECO route 0 violations; own checks pass | runs/revisions_b75f571.rst, runs/signoff.csv |

## Closed and open

Closed: the specification with the tile schedule, the update path stage by stage, stated outcomes, floorplan and the
size by unit; the bit-exact reference model and its case files; the full RTL at LANES = 4, frozen at b75f571, with
the configuration crossing's fix for a reset that meets a commit and its unit-bench test, which fails on the RTL
before it (`make config-unit`, runs/config_reset_commit.rst), and the first tile's wait for a set captured just after
a reset, with the reload sweep of the bench's reset_both run, which fails on RTL 3144495 (run bench_reload); the testbench from the specification, passing every run
bit-exact with the workload's tiles under 5,000 cycles and every tile of the case files taking exactly the model's
cycle estimate; the constraints by mode; the flow as hash-keyed make stages, with wire and via
parasitics fitted to sign-off's extraction for each corner (runs/rc_calibration.rst) and the planned Metal5 stripes in
the core grid; the post-route stage against sign-off's extraction, with the late-change reserve held and the SRAM
read clock branches set (runs/postroute_closure.rst), its closing round, and the close stage that sizes cells on
the last misses (`flow/postroute_close.tcl`); `make signoff` rebuilding the base and both revisions and judging all
three, with each database's own checks and its clock phase window (`make clock-window`); the base of RTL b75f571
signed off: SIGNOFF PASS in run pec_base_s30, every class among them slack (setup +0.044 ns, hold 0.077 ns), clocks,
DRC of the kit's main rules, LVS, equivalence, gate-level simulation, IR drop (0.17% on VDD) and size, and the own
clock, reserve, scan, floorplan, reset-state and clock-window checks pass (the schedule check fails on its listed
miss); both revisions of RTL b75f571 signed off on that base: SIGNOFF PASS in runs pec_rounding_s31 (+0.044 ns) and
pec_clamp_s31 (+0.023 ns), with their own scan, floorplan, clock and clock-window checks, now that the ECO removes
base buffers that only add delay on its paths and sizes the base gates on them (`flow/eco_patch.tcl`,
`flow/eco_repair_bounds.tcl`, runs/revisions_b75f571.rst); the hand-off views of the base of RTL b75f571 with their
checks (`make views`, `make lef-check views-check`, run views_base_s30); the ECO route sessions' antenna
repair on a base whose diode numbers have gaps (`flow/antenna_names.tcl`); both late changes as patches on copies of the sources, each with its bench run and measured delay (`make
eco-rtl eco-bench eco-delay`); own checks for the floorplan, scan shift, reset state, schedule, clock trees and the
late-change reserve, each with a bad input.

Open (each in [signoff/pending](signoff/pending) with its figure where sign-off judges it):

- `make signoff` has not run as one command from an empty build folder to its end: the layout of RTL b75f571 alone
  takes about 6 hours to the end of the post-route stage, and a session stops before that. Its stages resume from
  their stamps (each post-route round has its own). On RTL b75f571 it ran from an empty folder to post-route round 2
  in one session (runs pec_s29, pec_s29b) and from there to its end in the next (`make postroute`, then `make -j 2
  signoff`, runs pec_s30 and signoff_s30, 12:03 to 17:12). Its three parts then all wrote exit status 1: the base for
  the schedule check's listed miss alone, the revisions for their sign-offs' slack. The revisions' parts then ran
  again from their ECO stages at commits af21141 and 0e55fdc (`make -j 2 signoff-part-clamp signoff-part-rounding`,
  runs pec_rounding_s31 and pec_clamp_s31) and wrote exit status 0; the base's part was not run again.
- The late-change reserve that the base holds (1.147 ns and 1.057 ns) is shorter than either change as laid out (1.65
  and 1.90 ns after the taps). The revisions meet timing only because their ECO also removes base buffers on the
  tapped paths (20 in the rounding) and sizes base gates there (7 and 29), so the reserve rule (the synthesised delay
  plus 0.3 ns) does not predict a revision's slack. The clamp counts 282 of its 300 instances, which leaves little
  room for another change to it. The revisions' worst setup path is the base's own (+0.044 ns and +0.023 ns).
- The requirements hold every tile at 4 lanes to 5,000 cycles. The workload, in writing order, takes 4,870 cycles at
  most, but other legal streams take up to 10,834 cycles a tile (5.7 Mshot/s, specification, Worst cases and
  throughput: 10,832 for its last stream, and two more for the first tile after a reset whose start meets a newly
  captured set), a miss (pending row `tile_limit`). The limit's figure bench_tile_cycles is the workload's, so sign-off's
  goal passes on it.
- The top-level bench has no run with a reset seen in part: sign-off's bench may not reach inside the design, so the
  skew is forced only in the configuration unit bench, which neither the netlist runs nor the mutants of sign-off
  use.
- The update path misses its 14-cycle bound on 1,431 of 12,288 workload shots (15 or 16 cycles) and on 6,484 of
  13,968 shots of the build run (up to 23 cycles), where a shot needs more than one new coarse word in a bank that the
  prefetch did not predict. Of the 2,316 shots of random_tiles.hex, which joined the build run at commit c9db105,
  2,305 miss (the five build files alone: 4,179 of 11,652, up to 22, measured again in this session). `make schedule` fails; CI holds the miss to its figures (`make schedule-listed`). Design
  review rows U1 to U7 (doc/design_review.rst) give the cases.
- The kit's extra DRC rules have not run on RTL b75f571 or 3144495. On the base p17 of RTL 0ac3bcd (run p17_extra_drc) five decks had no marker, and the 179-rule deck
  and LU.c/LU.c1 have never finished on this block (3 h 05 min on p17, 5.8 h on build p12), nor the front-end tables
  (stopped after 8 min on p17). They need a session of their own with the machine's memory to spare.
- The repair of a revision is bounded to its own cells (`flow/eco_repair_bounds.tcl`) and holds a net that stops it
  with RSZ-0074, and the route splits of the post-route stage still run on the whole block before the bound. The
  clamp's history on RTL 0ac3bcd (builds p17 and p18) is in runs/late_change_eco.rst.
- The specification's tile schedule is now counted from the RTL's build rule (N + 9 cycles in writing order, the
  no-stall tile 4,712 cycles, the workload's column tiles 4,868 in the model, 132 under the limit), and the bench
  holds tiles and builds to the recounted bounds (commit 757308c). The 2N + 4 and 4N + 1 worst phases are reached in
  the model with named streams, not proved on the RTL.
- `make views` wrote the hand-off views of the base of RTL b75f571 (run views_base_s30, doc/integration.rst, Views):
  VIEWS PASS (11 files, 264 ports, 345 arcs), LEF PASS, and the SDC of each mode read back on the written netlist gives
  sign-off's slack (+0.044 ns). `make -j 2 views-clamp views-rounding` did the same for both revisions (run
  views_revisions_s31: VIEWS PASS and LEF PASS on each, readback +0.044 ns and +0.023 ns). The straps end at the core edges, 31.68 um inside the die, where the specification's
  Power grid section has them run to the die edges.
- Integration gaps found while writing doc/integration.rst: the capture mode (`test_mode` high, `scan_en` low) is
  not constrained as a mode; the SRAMs are on no scan chain and their BIST ports are tied off, so the chip cannot
  test them through the block's pins; no register tells software which revision it runs. The block's share of the
  IR drop (1.5% a rail from the strap ends, with about 12 mV along each strap estimated by hand, not by sign-off)
  is a proposal in doc/integration.rst, not a limit of the specification.
- Mutants 23 (a prefetch bookkeeping bit, no port can see it) and the three control mutants 94, 102 and 103 survive
  (doc/verification.rst, Mutants).
- `tb/unit/update_tb.sv`, the update path's unit bench, passes seeds 1 to 8 (`tb/unit/run_update.sh`, with a bad
  reference one cycle off that fails) now that `tb/unit/update_ref.py` takes its cycles and coarse reads from the
  model's schedule. The model has no back-pressure, so the three runs with a stalling receiver are held only to the
  coarse reads that no prefetch can save and get no cycle check. The bench is not part of CI or sign-off.
- CI runs the flow through global placement and legalization, without the place stage's repair, and its parts side
  by side (Test). Run ci_b170f30 passed in 1,190 s with the default counts on an otherwise idle machine, 10 s
  under the 20-minute aim; beside other runs CI took 21 to 26 minutes (ci_head, ci_p17, ci_land), so the aim holds
  only on an idle machine.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Test

    make ci

`.ci/run` installs what is missing and calls it. CI runs the bench, coverage and mutants through `signoff`, the model
tests, the ECO cone check, the reset-state and schedule checks, the configuration unit bench with its bad input
(`make config-unit`), and the flow through global placement (`make ci-place`). That stage places the netlist with `flow/place.tcl` as the place stage does, then legalizes the result
without the repair that the place stage runs in between, into `build/pec/ci_placed.odb`. `signoff run --early`, the
floorplan check and the scan shift check judge this database. Each own check runs with its bad-input case. The schedule
check fails on its listed miss, so CI runs it through `make schedule-listed`, which fails as soon as the miss grows.

The parts run side by side in five make jobs, and each part's output is printed when it ends. Of the machine's 15
threads the flow gets 6 (`NUM_CORES`), each sign-off run 4 (`SIGNOFF_JOBS`) and each script 2. Counts given on the
command line replace these. Run ci_gp, a clean clone with an empty home folder, ran `.ci/run CI_JOBS=2 NUM_CORES=1
SIGNOFF_JOBS=1` on three cores and passed in 46 minutes:

| Part | Minutes |
|---|---|
| bench, coverage and mutants (`-j 1`) | 40.7 |
| synthesis | 4.8 |
| floorplan | 4.6 |
| global placement | 14.4 |
| legalization | 0.5 |
| `signoff run --early` (`-j 1`) | 5.5 |
| floorplan check with its bad-input case | 1.4 |
| scan shift, and its bad-input case beside it | 5.1 and 5.4 |
| schedule-listed | 7.0 |
| reset-state check with its bad-input case | 1.1 |
| model tests and ECO cones | 0.1 |

With two jobs the floorplan waited 8 minutes after synthesis for the RTL checks. In five jobs it starts at once, so
CI takes about as long as the flow and the longest check on its database. Run ci_land, a clean clone of commit
0745103 with an empty home folder, ran `.ci/run CI_JOBS=5 NUM_CORES=2 SIGNOFF_JOBS=2` on four cores, beside a
place-and-route run, and passed in 1,533 s (26 minutes). Run ci_head, a clean clone of commit c17b622 with an empty
home folder, ran `.ci/run` with the default counts beside a two-thread views run and passed in 1,274 s (21 minutes). Run ci_p17, a clean clone of commit de57346 with an empty home folder, ran `.ci/run` with the default counts
beside a sign-off run and an ECO run and passed in 1,527 s (25 minutes). Run ci_b170f30, a clean clone of commit b170f30, passed in 1,190 s (20
minutes) on an otherwise idle machine.
Global placement took 14.4 minutes on one thread in ci_gp and 18.3 on two in run ci_par, so more threads for the
flow gain little.

`make signoff` builds the routed base with its close stage, builds both revisions on it (`make eco-rounding eco-clamp`), and runs the full
sign-off and the own checks on each of the three databases: scan shift, floorplan, clock trees and the clock phase
window on each, and on the base also the late-change reserve, the reset-state and schedule checks and the floorplan
check on the repaired `build/pec/placed.odb`. Each of the three parts records its exit status, and `make -j 2
signoff` runs the base's sign-off beside a revision's ECO stage; each sign-off needs about 15 GB. It runs outside CI
and takes hours. On RTL 3144495 the base took 4 h 42 min to the end of the post-route
stage (run pec_mend) and 38 minutes for the close stage; the ECO stages took 65 minutes (rounding) and 109 minutes
(clamp) side by side, and each sign-off about an hour at `-j 4` to `-j 6`. Run ci_7d49dbe, a clean clone of commit 7d49dbe with an empty home folder, passed `.ci/run` in 1,473 s
beside a sign-off and an ECO stage.
