# Pilchard-DPL

Pilchard-DPL is the perceptual panel power limiter of an OLED display
processor, in ASAP7 at a 1.056 GHz pixel clock. Every frame it measures the
current and mean luminance of each 64 x 64 tile of a 2960 x 1848 panel, solves
in vertical blank for a per-tile attenuation and a global scale that bring the
panel under its current budget, and applies both to the next frame with a fixed
16-cycle pixel latency. The block has two solver lanes, six SRAMs and about
70,000 logic cells, and it is laid out flat.

![Layout after the clock trees, run 004](doc/layout.png)

The specification (`doc/specification.rst`) gives every number and rule of the
function, the floorplan and the power grid. The ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
notes for chip integration in `doc/integration.rst`. `runs/` records every run
that decided something.

## Status

**Not signed off.** SIGNOFF PASS has not been reached. The open items stand in
`signoff/pending`, each with its figure and cause, and are summarised below.

RTL freeze: commit 1a3d908. From then on CI also runs coverage, and every RTL
change needs a reason from a report, a review or a failing test in its commit
message. No RTL change has been made since.

Figures are from the commits named in the table and from the runs recorded in
`runs/` (build of the frozen RTL, runs 004 to 006).

| Target (the specification's) | Measured | Source |
|---|---|---|
| 1 pixel per cycle, sustained | 1.0 (`FIGURE pixels_per_cycle`) | sign-off bench, `+test=workload`, commit 1a3d908 |
| Pixel latency exactly 16 cycles | 16 (`FIGURE latency_cycles`) | sign-off bench, `+test=workload`, commit 1a3d908 |
| Full 47 x 29 solve within 51,200 cycles | 23,296 (`FIGURE solve_cycles`) | sign-off bench, `+test=solve_full`, commit 1a3d908 |
| Bench, coverage (90% lines and branches), mutants | PASS, PASS, PASS (2 survivors within the bars) | `signoff run --only lock,design,bench,coverage,mutants`, commit 620fa46, run 003 |
| `clk` 946.9 ps at SS, setup | met at placement (+30.2 ps), clock trees and global route (+6.2 ps), estimated parasitics | run 004, flow reports |
| Hold at SS and FF | +10.0 ps after global route, estimated parasitics | run 004, flow reports |
| Sign-off timing with extracted parasitics | not run: detailed routing stopped with 7,084 router violations | run 005 |
| Outline 2:1 at 53% starting utilization | core 246.24 x 123.12 um, 53.0% | run 004, `check-floorplan` PASS |
| Keep-out 24 x 24 um, no cells, no M1 to M7 | placement blockage and M1 to M7 routing blockages; `check-floorplan` PASS at placement | run 004 |
| Signals on M1 to M7, M8 and M9 power only | global route on M2 to M7, no overflow | run 004 |
| Static IR drop within 3% per rail | 1.7% VDD, 1.6% VSS (estimate: flow's own analysis, assumed activity, typical-only SRAM views) | floorplan run, specification section Power grid |
| SLVT at most 32%, RVT at least 35% | 16.9% SLVT, 60.8% RVT at global route, before recovery | run 004, `scripts/vt_census.tcl` |
| Leakage at TT | 955 uW, of which 773 uW SRAMs (estimate from typical-only models) | run 004, `scripts/vt_census.tcl` |
| Size | 69,800 logic cells (LANES = 2, chosen by the plan's rule) | run 004 synthesis |
| Full scan, 8 chains, clock gating | 8 chains (388 `aclk` flops in chain 0, 1,382 or 1,383 in chains 1 to 7), 248 clock gates | run 004 |

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this block: only SIGNOFF PASS from `signoff run signoff/pilchard_dpl.toml`
signs the block off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME`
(`/opt/orfs/flow`) with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog and Tcl 8.6. `.ci/run` checks that they are there
and installs the few Debian packages it needs.

## Use

Make `build/` a link to a folder with room for the databases (for example
under `/var/cache`); it is not committed.

| Target | What it does |
|---|---|
| `make ci` | The CI run: model test, four-state reset, bench, coverage and mutants through sign-off, the flow through placement, the floorplan check, the placed-design guard and sign-off's early run |
| `make bench` | `signoff run --only lock,design,bench` |
| `make model-test` | The reference model's self-test (`tests/model_tb.sv`) |
| `make place` | Synthesis, floorplan with scan flops, pins, regions and grid, placement |
| `make finish` | Scan chains, clock trees, global and detailed routing, final database and parasitics |
| `make gds`, `make views` | GDS, and the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) |
| `make own-checks` | The project's own checks (below) on the routed database |
| `make signoff` | Everything from a clean checkout to GDS and views, the own checks and the whole sign-off run |

The test command of the repository is `make ci` (`.ci/run` calls it). Each
stage of the flow saves its database under `build/pilchard_dpl/` and is redone
only when the content of its inputs changes.

## Own checks

Sign-off does not measure every target of the specification, so a few short
scripts of the project cover the rest. Each prints a PASS or FAIL line per
item and exits non-zero on any miss. A missing input, an unreadable line or a
tool that stops counts as a miss. Each was seen to fail on a bad input made
for it (a planted cell and wires in the keep-out, a netlist with one scan flop
bypassed, RTL copies with a reset removed, a database with most cells moved to
SLVT, a rotated SRAM, buffers with no supply).

| Script | Make target | What it checks |
|---|---|---|
| `scripts/reset_x.tcl`, `tests/reset_x_tb.sv` | `reset-x` | Four-state reset simulation of the RTL in Icarus: no control output (`pix_out_de`, the sync outputs, the AXI ready and valid outputs, `frame_irq`, `scan_out`) is X or Z after reset, and `pix_out_data` is never X while `pix_out_de` is low |
| `scripts/check_floorplan.tcl` | `check-floorplan` | Floorplan utilization near 53% and 2:1 aspect, keep-out empty with its blockages, pin sides, SRAM orientation and position, signal layers M1 to M7 and M8/M9 for supply only, scan flops with their enable |
| `scripts/check_placed.tcl` | `check-placed` | On the placed design: SDC names that match nothing, unconstrained endpoints other than unstitched scan inputs, macros placed and fixed without overlap, every supply pin on its net, `check_power_grid` on VDD and VSS |
| `scripts/check_keepout.tcl` | `check-keepout` | No instance and no M1 to M7 shape in the 24 x 24 um north-east corner of the routed die |
| `scripts/vt_census.tcl` | `vt-census` | Cells by Vt against SLVT at most 32% and RVT at least 35%, and leakage at TT |
| `scripts/clock_tree.tcl` | `clock-tree` | Insertion delay and skew of the `clk` and `aclk` trees at SS and FF over every register and SRAM clock pin, and the gap between the two trees' mean insertion delays |
| `scripts/scan_shift.tcl`, `tests/scan_shift_tb.sv` | `scan-shift` | The routed netlist shifts a random pattern through all eight chains with `scan_en` high, and each `scan_out` shows it after exactly the chain length |
| `tests/model_tb.sv` | `model-test` | The reference model's self-test, including the DR-1 round trip of every code |

The reset simulation releases both resets together; the testbench covers each
reset alone. The Vt census counts every standard cell with a logic function
(flops, clock gates, buffers and ties included) and leaves out macros, taps,
fill and decaps. SRAM leakage comes from the typical-only fakeram models and is
an estimate. The scan simulation gives each flop output 10 ps of delay, so that
a zero-delay clock tree does not race.

## Closed and open

Closed:

- Specification, interface, review table and integration notes (`doc/`).
- Reference model with its self-test, and the generators of the dither rule
  and of the test curves.
- The whole RTL at full size, frozen; the testbench's twelve runs, coverage
  and mutants pass in sign-off.
- Constraints for `func` and `shift`, the flow through placement with
  scan flops and clock gates, and sign-off's early run on the placed
  database (SIGNOFF PARTIAL, every judged check passing).
- Scan chains, clock trees and global routing without overflow.

Open (see `signoff/pending`):

- Detailed routing of the frozen RTL did not converge in time and was stopped
  after three iterations with 7,084 router violations, mostly end-of-line and
  spacing on M2 and M3 (run 005). Global routing with larger reserves on M2
  and M3 and smaller ones above (run 006, now in `flow/global_route.tcl`) has
  no overflow and takes 19% and 12% of the demand off M2 and M3; detailed
  routing of it has not been run. No routed database, GDS or hand-off views
  exist yet, so sign-off's layout, timing, power, IR, DRC and LVS checks have
  not run on this design, and `doc/layout.png` shows the design after the
  clock trees (drawn by `scripts/layout_picture.py`).
- Gate-level simulation of the synthesized netlist fails `+test=resets`: a
  `clk` reset that cuts a debug write leaves a word that is neither the old
  nor the new value. The RTL passes the same run. Not traced yet.
- Clock-pin slew of up to 421 ps on the flops behind one solver clock gate,
  and a `clk` spread of 127.7 ps at SS in the project's own clock report.
- The hand-off LEF does not yet leave the keep-out corner free of
  obstructions.
- Two mutants survive (within the bars) and have no better test yet: a low bit
  of one contrast-sensitivity knot in the lane interpolation, and the
  accumulator's last-line flag stuck at 1.
- The locked `cells = 100000` states twice the planned size; the item is
  listed under `limits_cells`.
- The line-start and frame-start rule of the stream must be confirmed with the
  display pipe (`doc/integration.rst`).
