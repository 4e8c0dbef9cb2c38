# Reutlingen-PEC

Reutlingen-PEC is the proximity effect correction engine of a variable-shaped-beam mask writer, as one block
(`pec`) in IHP SG13G2 at 120 MHz. It takes 64-bit shots in tiles of up to 512, builds a density map of each tile
in a 64x64 fine grid and two coarse levels, blurs the coarse levels with a 5x5 separable Gaussian, reads the
exposure back at every shot and rescales its dose, three passes a tile. Corrected shots leave on a second 64-bit
link. Kernel taps, backscatter ratio, target exposure and pass count sit behind an AXI4-Lite port. The block holds
nine SRAMs.

![Routed layout](runs/pec_routed.png)

The picture is the routed block of run route_3 (RTL of commit 2df0b7a, placement place_3) in the 4263.84 x 1421.28
um die: the nine SRAMs in light green, Metal2 to Metal5 wiring, shot link pins at the north-west, corrected link at
the south-west and AXI4-Lite at the west end. It is `make routed-image`, a reduced copy of the flow's final routing
picture. The placed picture coloured by unit is in [runs/README.rst](runs/README.rst).

The plan is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the test plan in [doc/verification.rst](doc/verification.rst), the flow in
[doc/flow.rst](doc/flow.rst), the integration notes in [doc/integration.rst](doc/integration.rst) and the review
table in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

| Target | Goal | Result | Where |
|---|---|---|---|
| Bench, bit-exact against the model | 11 runs pass | 11 of 11 pass | `signoff --only design,bench`, commit e042193 |
| Longest workload tile (bench_tile_cycles) | at most 5,000 | 4,864 cycles | workload run, commit e042193 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | `make ci` from a clean clone, commit 22aac0d |
| Line and branch coverage | 90% | 99.7% of lines, 99.6% of branches | `signoff --only coverage`, commit e042193 |
| Logic cells (buffers and ties aside) | about 32,000 (limit file 64,000, size check 96,000) | 80,880 (Yosys with ABC's default script); 104,725 in the flow's synthesis with ABC's delay script | `scripts/synth_count.sh`, run place_3 |
| LANES | 3 to 6, nearest 32,000 cells | 4, the only value the schedule accepts | specification, Lane count |
| Placed setup WNS, slow corner | no worse than -0.42 ns | -0.116 ns, TNS -0.38 ns | run place_3 (RTL 2df0b7a) and the CI placement of commit 22aac0d, same figures, `scripts/placed_timing.tcl` |
| Output stage reserve, slow corner | 1.0 ns each | interpolator 0.79 ns, updater 0.32 ns after placement | run place_3 |
| Update path | 14 cycles | 14 cycles less the wait at the head, for every shot | `make schedule` |
| Deposit loop | one cycle | 1,533 same-cell shots back to back, no stall | `make schedule` |
| Utilization (cells and macros over the core) | 46% | 46% placed | run place_3 |
| Outline | 3:1 | die 4263.84 x 1421.28 um (3:1, 6.06 mm2), core 4200.48 x 1398.60 um | `flow/config.mk` |
| Scan | 8 core chains and 1 cfg chain | 7 x 1,426, 1 x 1,419 and 326 registers (all 11,727 scan registers), shift passes at 40 ns | `make scan-shift` in `make ci` from a clean clone, commit 22aac0d |
| Global route overflow | 0 | 0 | run route_2, RTL 2df0b7a |
| Detailed route | no violation | 9 on Metal2 (6 spacing, 3 shorts), 48 nets over the antenna ratio | run route_3, commit 7398448 |
| Setup after global route (flow view) | met | -4.88 ns, 324 slew misses, repair after global routing skipped | run route_2 |
| Routed setup and hold, func mode (sign-off) | met at slow and fast | setup -7.53 ns (slow), hold -0.44 ns (fast) | run signoff_1, partial |
| Sign-off | SIGNOFF PASS | not signed off; gatesim, equiv, rtl, crossings, structure, grid, placement, macros, power, parasitics and corners pass; size, antenna, slack and electrical fail; drc, lvs, routing, ir, clocks and the SDC checks unfinished | run signoff_1, runs/signoff_first_pass.rst |

## Closed and open

Closed: the specification with the tile schedule, the update path stage by stage, stated outcomes and floorplan;
the bit-exact reference model and its case files; the full RTL at LANES = 4, retimed so that placed setup is
within the issue's bound; the testbench from the specification, passing every run bit-exact with the workload under
the 5,000-cycle limit; mutants and coverage; the constraints by mode; the flow through placement in CI, and the
clock tree, global and detailed routing, fill and GDS as make stages; own checks for the floorplan, scan shift,
reset state and schedule, each with a bad input.

Open:

- The design is not signed off. A first sign-off of the routed block ran in parts and did not finish; what failed is
  in [signoff/pending](signoff/pending) and runs/signoff_first_pass.rst.
- Routed timing misses badly (setup -7.53 ns, hold -0.44 ns), because the repair after global routing is skipped:
  its incremental route stopped with GRT-0232 on the detours round SB1. The floorplan needs a wider passage under SB1
  and the convolution lanes nearer the coarse banks.
- 48 nets break the antenna ratio, since the post-route antenna rounds find no site among the fillers.
- The flow's synthesis has 104,720 cells, above the size check's 96,000. ABC's area script gives 82,680 but misses
  placed setup by 1.09 ns (run place_4).
- The output stages keep 0.79 and 0.32 ns of setup slack after placement, short of the 1.0 ns reserve.
- The core Metal5 stripes of the planned grid are not in the floorplan yet (runs/pdn_metal5_restored.rst). The
  static IR drop has not been read.
- No own check yet for register skew and insertion delay. The update path has no clock gates of its own.
- Two mutants in the updater's low arithmetic bits survive (doc/verification.rst, Mutants).
- RTL freeze is not declared.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Test

    make ci

`.ci/run` installs what is missing and calls it: the bench and mutants through `signoff`, the model tests, the
flow through placement, `signoff run --early` on the placed database, the floorplan check, and the reset-state,
schedule and scan shift checks, each with its bad-input case. `make signoff` builds the routed block and runs the
full sign-off and the own checks on it; it runs outside CI.
