# Reutlingen-PEC

Reutlingen-PEC is the proximity effect correction engine of a variable-shaped-beam mask writer, as one block
(`pec`) in IHP SG13G2 at 120 MHz. It takes 64-bit shots in tiles of up to 512, builds a density map of each tile
in a 64x64 fine grid and two coarse levels, blurs the coarse levels with a 5x5 separable Gaussian, reads the
exposure back at every shot and rescales its dose, three passes a tile. Corrected shots leave on a second 64-bit
link. Kernel taps, backscatter ratio, target exposure and pass count sit behind an AXI4-Lite port. The block holds
nine SRAMs.

![Routed layout](runs/pec_routed.png)

The picture is the routed block of run route_6 (RTL of commit 2df0b7a, flow of commit ee5ec18, the rebuild of route_4) in the 4263.84 x
1421.28 um die: the nine SRAMs in light green, with the fine banks along the middle of both long edges, the coarse
banks flat at the east end, and the shot buffers and WD upright at the west end. Shot link pins are at the north-west,
the corrected link at the south-west and AXI4-Lite at the west end. It is `make routed-image`, a reduced copy of the
flow's final routing picture. The placed picture coloured by unit is in [runs/README.rst](runs/README.rst).

The plan is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the test plan in [doc/verification.rst](doc/verification.rst), the flow in
[doc/flow.rst](doc/flow.rst), the integration notes in [doc/integration.rst](doc/integration.rst) and the review
table in [doc/design_review.rst](doc/design_review.rst).

## RTL freeze

The RTL is frozen at commit 2df0b7a. No RTL file has changed since, and the full sign-off of the routed block (runs
signoff_2 and signoff_4) called for no RTL change. Utilization counts the placed standard cells (scan registers, placement repair
buffers and ties included, fillers and taps aside) and the macros over the core. The frozen netlist places 1.764 mm2
of cells and 0.948 mm2 of macros, and 46% at 3:1 gives the outline below (specification, Floorplan). It is fixed in
`flow/config.mk` and held by goals on the die area and aspect in `signoff/pec.toml`.

| | Width (um) | Height (um) | Area (mm2) |
|---|---|---|---|
| die | 4,263.84 | 1,421.28 | 6.060 |
| core, origin (31.68, 11.34) | 4,200.48 | 1,398.60 | 5.875 |

## Targets and results

| Target | Goal | Result | Where |
|---|---|---|---|
| Bench, bit-exact against the model | every run passes | 11 of 11 runs (15 of 15 items) | run signoff_4 at commit e52eb4b |
| Longest workload tile (bench_tile_cycles) | at most 5,000 | 4,864 cycles | workload run, commit e042193 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | run signoff_4; survivors in doc/verification.rst, Mutants |
| Line and branch coverage | 90% | 99.7% of lines, 99.6% of branches | run signoff_4 |
| Logic cells (buffers and ties aside) | about 32,000 (limit file 64,000, size check 96,000) | 104,720 in the flow's synthesis | run signoff_4, pending |
| Placed setup WNS, slow corner | no worse than -0.42 ns | -0.181 ns, TNS -3.855 ns | run place_5 and its rebuild route_4, `scripts/placed_timing.tcl` |
| Output stage reserve, slow corner | 1.0 ns each | interpolator 0.495 ns, updater 0.198 ns after placement | run place_5 |
| Update path | 14 cycles | 14 cycles less the wait at the head, for every shot | `make schedule` |
| Deposit loop | one cycle | 1,533 same-cell shots back to back, no stall | `make schedule` |
| Utilization (placed cells and macros over the core) | 46% | 46.2% placed; 49.0% routed with clock trees, hold buffers and diodes | runs route_4 and route_6, `scripts/check_floorplan.tcl` |
| Outline | 3:1, fixed at RTL freeze | die 4263.84 x 1421.28 um (6.060 mm2), core 4200.48 x 1398.60 um | `flow/config.mk`, goals in `signoff/pec.toml` |
| Scan | 8 core chains and 1 cfg chain | 7 x 1,426, 1 x 1,419 and 326 registers, shift passes at 40 ns on the final database | runs route_4 and route_6, `scripts/scan_shift.sh` |
| Clock trees | insertion 4.0 ns, spread 1.0 ns, clocks within 0.25 ns, SRAMs within 0.5 ns of their read registers | after the tree: 3.316 / 3.378 ns, 0.533 / 0.471 ns, 0.062 ns, 0.296 ns (pass); routed: CB1 and FB10 0.57 ns (fail) | runs route_4 and route_6, `scripts/clock_check.tcl`, pending |
| Global route overflow | 0 | 0 | runs route_4 and route_6 |
| Detailed route | no violation | 0 violations, 0 antenna nets | runs route_4 and route_6 |
| Routed setup and hold, both modes (sign-off) | met at slow and fast | setup -0.676 ns on 158 endpoints (slow), hold -0.055 ns on 42 (fast), 3 (slow) and 5 (typical), all on scan data pins | run signoff_4, pending |
| DRC (sign-off) | no marker | the kit's main rules: none; its extra rules left out as at a release (over 10,000 cells), not run on route_6 | run signoff_4 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass; size, slack, electrical and clocks open | run signoff_4, runs/routed_signoff.rst |

## Closed and open

Closed: the specification with the tile schedule, the update path stage by stage, stated outcomes and floorplan; the
bit-exact reference model and its case files; the full RTL at LANES = 4, frozen; the testbench from the specification,
passing every run bit-exact with the workload under the 5,000-cycle limit, with every mutant over all modules caught;
the constraints by mode; the flow from RTL to GDS as hash-keyed make stages, rebuilt from an empty build folder with
zero overflow, no router violation and no antenna net; the full sign-off of that block in both modes at every corner
(run signoff_4, SIGNOFF OPEN), where lock, design, structure, bench, coverage, mutants, crossings, equiv, rtl, gatesim,
placement, macros, grid, routing, antenna, lvs, drc (the kit's main rules), ir, power, parasitics, corners, sdc,
constrained, exceptions and goals pass, with its figures in runs/signoff.csv (written by `signoff run --record`); own checks
for the floorplan, scan shift, reset state, schedule and clock trees, each with a bad input.

Open (each in [signoff/pending](signoff/pending) with its figure):

- The design is not signed off.
- The kit's extra DRC rules are left out of the full run (`decks.extra_rules = false`, as sign-off does at a release
  for a design of over 10,000 cells; `signoff/decks/`). They run on their own with `make signoff-extra-drc`, which was
  not run on route_6 since it takes more than four hours: in run signoff_2 on route_4, four of the six extra decks
  finished clean and two were still running after four hours.
- Routed timing: setup -0.676 ns on 158 endpoints at the slow corner and hold on scan data pins (-0.055 ns on 42 at
  the fast corner, 3 at the slow and 5 at the typical), with 60 slew and 16 capacitance misses. The flow repairs against wire estimates without via resistance and reads -0.03
  ns. Two ECO trials against sign-off's parasitics (runs eco_1 and eco_2) mended hold but lost setup or the reset
  recovery in the shift mode, and are not used.
- Port skew of cfg_clk 0.502 ns against 0.5 at the AXI4-Lite write response register.
- The clock check on the routed block: CB1 and FB10 are clocked 0.57 ns after their read registers, against 0.5.
- The flow's synthesis has 104,720 cells, above the size check's 96,000.
- The output stages keep 0.495 and 0.198 ns of setup slack after placement, short of the 1.0 ns reserve.
- The routed database counts 49.0% utilization in the floorplan check, which holds it to the placed target.
- Three control mutants (never-reset read enables, an idle SRAM read register) survive without a test, since no port
  can see them (doc/verification.rst, Mutants).
- The core Metal5 stripes of the planned grid are not in the floorplan (runs/pdn_metal5_restored.rst); the static IR
  drop passes without them.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Test

    make ci

`.ci/run` installs what is missing and calls it: the bench, coverage and mutants through `signoff`, the model tests,
the flow through placement, `signoff run --early` on the placed database, the floorplan check, and the reset-state,
schedule and scan shift checks, each with its bad-input case. `make signoff` builds the routed block and runs the
full sign-off and the own checks on it; it runs outside CI. The sign-off alone took 60 minutes at `-j 10` in run
signoff_4, in which the DRC check ran for 54 minutes, after about three and a half hours of flow on 8 threads (run route_6).
