# Pilchard-DPL

Pilchard-DPL is the perceptual panel power limiter of an OLED display
processor, in ASAP7 at a 1.056 GHz pixel clock. Every frame it measures the
current and mean luminance of each 64 x 64 tile of a 2960 x 1848 panel, solves
in vertical blank for a per-tile attenuation and a global scale that bring the
panel under its current budget, and applies both to the next frame with a fixed
16-cycle pixel latency. The block has two solver lanes, six SRAMs and about
70,000 logic cells, and it is laid out flat.

![Placement by unit, run 014](doc/layout.png)

The specification (`doc/specification.rst`) gives every number and rule of the
function, the floorplan and the power grid. The ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
notes for chip integration in `doc/integration.rst`. `runs/` records every run
that decided something.

## Release 1.4

Release 1.4 is run 014's layout, built with the flow inputs of commit afa5637
and signed off at commit f81641e; this README gives its figures. The commits
after f81641e change documents and run records only, not the RTL, bench,
constraints, flow or sign-off configuration. Releases 1.0 (commit 3f82274),
1.1 (commit 37c2444), 1.2 (commit 1a8afa9) and 1.3 (commit a98fd42) stay
buildable at their commits. The experiments of run 013 (`runs/013/*.patch` and
their measurement scripts) apply to commit 5414b80 and are not part of the
build or CI.

**Signed off.** Run 014 built the block from the RTL to GDS and views at 8
threads in one build folder (3 h 53 min from the clock balance on, 32.6 GB
peak); two earlier starts of it stopped at the tree stage and in the clock
balance and were mended first (`runs/014_reset_port_trigger_lines_clock_pins.rst`).
Every own check passed on it. The sign-off run with `--record` ended in
SIGNOFF PASS (27 checks) and renewed `runs/signoff.csv`. `make signoff` on
the same build at commit f81641e then reran every own check (all passed)
and the whole sign-off, which ended in SIGNOFF PASS (28 checks, `record`
included), and exited 0 after 30 min. The run with the release bars
(`--release`) also ended in SIGNOFF PASS (28 checks). `signoff/pending` is
empty.

Release 1.4 changes three things. The AXI port drops its readies as either
reset is asserted, and `BVALID` and `RVALID` as `aresetn` is, so that a
transfer cut by a short `aresetn` pulse is never answered after it. The
solve and deadline lines are found past line 2047. Each clock port drives
one BUFx12 at its pin, so the constraints' driving cell delays `clk` and
`aclk` alike (5.4 ps each at SS), and the own `clock-tree` check judges the
balance with that delay and from the pins: `aclk` lies 10.4 ps before `clk`
at SS either way.

RTL freeze: commit 1a3d908. From then on CI also runs coverage, and every RTL
change needs a reason from a report, a review or a failing test in its commit
message. The RTL changed twice since, at commits a32ef6d (AXI port and
resets) and b840379 (trigger lines), each for tests that fail on the old RTL.

Figures come from run 014, the sign-off run with `--record` on it and the
own checks on the same database.

| Target (the specification's) | Measured | Source |
|---|---|---|
| 1 pixel per cycle, sustained | 1.0 (`FIGURE pixels_per_cycle`) | sign-off bench, `+test=workload` |
| Pixel latency exactly 16 cycles | 16 (`FIGURE latency_cycles`) | sign-off bench, `+test=workload` |
| Full 47 x 29 solve within 51,200 cycles | 23,296 (`FIGURE solve_cycles`) | sign-off bench, `+test=solve_full` |
| Bench, coverage (90% lines and branches), mutants | PASS; 99.0% of lines, 97.9% of branches; 49 of 50 mutants caught, one survivor (106) that no test can kill, since its term has no effect | sign-off |
| Gate-level simulation, synthesized and final netlists | PASS, 24 of 24 runs | sign-off `gatesim` |
| Equivalence with the synthesized netlist and the RTL | PASS, with `scan_en` at 0 (10,082 registers); PASS (8 of 31,180 compare points on 20,000 random cycles, the rest proved) | sign-off `equiv`, `rtl` |
| `clk` 946.9 ps at SS, setup, with 5% OCV | met, +15.0 ps at SS after leakage recovery (+9.4 before) | sign-off `slack`, `mode_slack` |
| Hold at SS and FF | met, +2.2 ps at FF and +11.1 ps at SS, in both modes | sign-off `slack`, `mode_slack` |
| Slew, capacitance, fanout | met at SS, TT and FF | sign-off `electrical` |
| Routing, DRC, LVS | no router marker; DRC PASS; LVS PASS | sign-off `routing`, `drc`, `lvs` |
| Outline 2:1 at 53% starting utilization, at most 32,500 um2 | die 254.88 x 127.44 um (32,482 um2), core 246.24 x 123.12 um, 53.0% at the floorplan | `check-floorplan`, sign-off `goals` |
| Keep-out 24 x 24 um, no cells, no M1 to M7 | PASS, nothing in it | `check-keepout` |
| Signals on M1 to M7, M8 and M9 power only | routed on M2 to M7, 534,350 um | sign-off `routing` |
| Power on the workload | 60.0 mW at TT, of which 39.9 mW SRAMs (estimate), 7.7 mW clock network and 0.81 mW leakage | sign-off `power` |
| Static IR drop within 3% per rail | 0.58% (4.1 mV) worst rail, fed over the 23 M9 pins of each rail | sign-off `ir` |
| SLVT at most 32%, RVT at least 35%, after leakage recovery | 1.3% SLVT, 90.6% RVT (16.9% SLVT before) | `vt-census` |
| Leakage at TT | logic 30.6 uW (187.4 uW before recovery); SRAMs 773.4 uW (estimate from typical-only models) | `vt-census` |
| Clock trees | `clk` registers spread 35.7 ps at SS and 25.9 ps at FF (limit 60); `aclk` 11.0 ps, its mean 10.4 ps before `clk`'s at SS with the clock ports' driving cell and from the pins alike (limit 30); SRAM clock pins 81.0 to 105.6 ps ahead of the registers' mean at SS and 47.7 to 59.4 ps at FF (at most 130) | `clock-tree` |
| Hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes; abstract and netlist read back clean; every port of each Liberty model 0 to 2 ps pessimistic against flat timing (0.5 to 0.6 ps measured), never optimistic | `make views`, `check-views` |
| Size | 70,128 logic cells (LANES = 2), 75,222 cells in the synthesized netlist, 82,207 with a logic function after tree and repair (`vt-census`) | sign-off `size` |
| Full scan, 8 chains, clock gating | 8 chains flushed in simulation of the final netlist; 252 clock gates (248 from synthesis, 4 copies by region) | `scan-shift`, run 004, run 013 |

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this block: only SIGNOFF PASS from `signoff run signoff/pilchard_dpl.toml`
signs the block off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME`
(`/opt/orfs/flow`) with its ASAP7 platform, OpenROAD, OpenSTA (`sta`, for the
view check), Yosys with `read_slang`,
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
| `make finish` | Scan chains, clock trees, the clock balance on global routes, global and detailed routing, the repair on the routed database, leakage recovery, final database and parasitics |
| `make recover` | Leakage recovery by Vt swaps on the repaired, routed database, with the Vt census, TT leakage and both modes' slack at SS and FF before and after (`reports/5_4_*`) |
| `make gds`, `make views` | GDS, and the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) |
| `make check-views` | Reads each view with the tool that uses it, and times every port through each Liberty model against flat timing of the same database at SS, TT and FF |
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
SLVT, a rotated SRAM, buffers with no supply, an abstract whose M3
obstruction covers the keep-out, a pin list with a port missing, Liberty
models written without the OCV correction, and a tree balanced with the clock
ports' driving cell but not at the pins, `tests/cases/clock_tree_bad_balance.tcl`).

| Script | Make target | What it checks |
|---|---|---|
| `scripts/reset_x.tcl`, `tests/reset_x_tb.sv` | `reset-x` | Four-state reset simulation of the RTL in Icarus: no control output (`pix_out_de`, the sync outputs, the AXI ready and valid outputs, `frame_irq`, `scan_out`) is X or Z after reset, and `pix_out_data` is never X while `pix_out_de` is low |
| `scripts/check_floorplan.tcl` | `check-floorplan` | Floorplan utilization near 53% and 2:1 aspect, keep-out empty with its blockages, pin sides, SRAM orientation and position, signal layers M1 to M7 and M8/M9 for supply only, scan flops with their enable |
| `scripts/check_placed.tcl` | `check-placed` | On the placed design: SDC names that match nothing, unconstrained endpoints other than unstitched scan inputs, macros placed and fixed without overlap, every supply pin on its net, `check_power_grid` on VDD and VSS |
| `scripts/check_keepout.tcl` | `check-keepout` | No instance and no M1 to M7 shape in the 24 x 24 um north-east corner of the routed die |
| `scripts/vt_census.tcl` | `vt-census` | Cells by Vt against SLVT at most 32% and RVT at least 35%, and leakage at TT |
| `scripts/clock_tree.tcl` | `clock-tree` | With the functional constraints, at SS and FF: skew of the `clk` and `aclk` trees over their register clock pins, the gap between the two trees' mean arrivals, with the clock ports' driving cell and again with each port's delay to its load taken off (edges aligned at the pins), and every SRAM clock pin ahead of its registers' mean by at most 130 ps, all on late arrivals as `scripts/clock_sinks.tcl` reads them for the flow's repair and recovery too. The target reads the final SPEF; with `PARASITICS=global_routing` the script reads a global-route database's routes instead |
| `scripts/scan_shift.tcl`, `tests/scan_shift_tb.sv` | `scan-shift` | The routed netlist shifts a random pattern through all eight chains with `scan_en` high, and each `scan_out` shows it after exactly the chain length |
| `scripts/check_views.tcl` | `check-views` | The abstract in OpenROAD: every signal pin on an edge, supply pins on M9 alone, obstructions on M1 to M7 and none in the keep-out corner; the routed netlist linked, with six SRAMs and the abstract's pins as its ports |
| `scripts/view_ports.tcl` | `check-views` | Each Liberty model on a one-instance top in OpenSTA against flat timing in OpenROAD, per port, for setup and hold at SS, TT and FF: never optimistic and at most 2 ps pessimistic |
| `tests/model_tb.sv` | `model-test` | The reference model's self-test, including the DR-1 round trip of every code |

The reset simulation releases both resets together; the testbench covers each
reset alone. The Vt census counts every standard cell with a logic function
(flops, clock gates, buffers and ties included) and leaves out macros, taps,
fill and decaps. SRAM leakage comes from the typical-only fakeram models and is
an estimate. The scan simulation gives each flop output 10 ps of delay, so that
a zero-delay clock tree does not race.

## Reports

These scripts measure and draw but judge nothing.

| Script | What it gives |
|---|---|
| `scripts/clock_stages.tcl`, `scripts/clock_stages.py` | Every clock tree stage timed at SS on the placement estimate, on global-route parasitics or on a SPEF, with the routed layers, vias and length of each net, and a comparison of two or three such runs |
| `scripts/clock_power.tcl` | The trees' buffers, balance buffers, clock gates and the block's hold buffers, the clock nets' capacitance, and clock power at TT with the default activity or with the workload activity that sign-off writes (`ACTIVITY=`) |
| `scripts/clock_picture.tcl`, `scripts/clock_picture.py` | A PNG of the `clk` registers coloured by their arrival at SS on a SPEF, with the clock gates, buffers and tree connections |
| `scripts/marker_map.py` | Router markers of one or more marker reports by region of the floorplan, layer and type |
| `scripts/clock_delay_parts.tcl` | Each `clk` register group's arrival split into port, tree, the tree builder's delay buffers, skew buffers by the stage that added them, clock gates and wires, with the groups that carry the most added delay |
| `scripts/hold_buffer_causes.tcl` | Every hold buffer traced to the paths it fixes, by class (scan shift, functional, SRAM inputs, ports), stage and the clock arrival difference of launch and capture, and the scan links by where their flops sit in the tree |

## Closed and open

Closed:

- Specification, interface, review table and integration notes (`doc/`).
- Reference model with its self-test, and the generators of the dither rule
  and of the test curves.
- The whole RTL at full size, frozen; the testbench's twelve runs, coverage
  and mutants pass in sign-off, and so does gate-level simulation of both
  netlists.
- A 2:1 die of 254.88 x 127.44 um (32,482 um2) around the 53% core.
- Constraints for `func` and `shift`, with `scan_en` timed in `shift`.
- Scan chains, clock trees, global and detailed routing, the repair on the
  routed database and leakage recovery (37,362 Vt swaps, logic leakage at TT
  from 182.0 to 31.5 uW). Setup, hold and the electrical limits are met at
  every corner in both modes.
- Clock cells placed beside their loads, wide clock gates copied by region,
  and the tree balanced on global-route parasitics and once on the extracted
  ones: `clk` within 35.7 ps at SS and 25.9 ps at FF after routing (limit
  60).
- Each clock port drives one BUFx12 at its pin, so the constraints' driving
  cell delays both clocks alike (5.4 ps at SS), and the `aclk` balance holds
  for edges aligned at the pins: 10.4 ps at SS and 8.2 ps at FF (limit 30).
- The AXI readies fall as either reset is asserted and the response valids
  as `aresetn` is; the solve and deadline lines are found past line 2047.
  Both are tested in `+test=resets` and `+test=tall`.
- SRAM clock leads read one way by the repair, the recovery and the own
  check, and corrected before recovery: 81.0 to 105.6 ps at SS (limit 130).
- Hand-off views from the final database, each read back by its tool. The
  Liberty models carry the block's OCV and are checked per port against flat
  timing, 0 to 2 ps pessimistic.

Open (none of it is a sign-off or own-check miss, so `signoff/pending` is
empty):

- The tree costs 3,823 clock buffers (2,074 of them for balance) and 7.7 mW
  of clock power on the workload, against 2,622 and 6.3 mW in release 1.1.
  A single balance on global routes (run 013) needed more skew buffers and
  was not routed. Delay placed higher in the tree is the next thing to try.
- Most of the 4,419 hold buffers sit on scan links between clock gates
  (4,196 of 4,444 in run 013, measured by `scripts/hold_buffer_causes.tcl`),
  where pessimism removal recovers little of the derate window. Stitching
  the chains again within gate groups after the tree should remove most of
  them; it needs a new route.
- Padding beside the SRAM columns and in the pin channel cost nothing at
  placement and global routing; whether it helps the router's first
  iteration was not measured.
- Run 014 was built in one build folder with two restarts from the stage
  that changed, not from a fresh clone in one go.
- The recovery's fallback for a lead over 125 ps protects the lead but left
  hold at -1.7 ps at FF when tried on run 012's database. It did not act
  in runs 013 and 014.
- The repair stage's routing still stops on pins without access point
  (DRT-1231) on nets that the repair never touched, and needed three
  attempts in run 014. The retry stays.
- Mutant 106 (`~s1_frame_start` in the line-start count) survives in
  sign-off: the count is cleared at a frame start and no trigger line is
  line 0, so the term has no effect.
- `+test=tall` now runs four frames, two of them over 2,048 lines, and
  takes about 6 s of the bench's 40 s on the RTL.
- The line-start and frame-start rule of the stream must be confirmed with the
  display pipe (`doc/integration.rst`).
- Every SRAM figure (timing through them, their power, leakage and the IR
  drop) rests on typical-only fakeram models and is an estimate.
