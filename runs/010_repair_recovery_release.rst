Run 010: repair routing, leakage recovery and release 1.0
=========================================================

Run 009 stopped at the repair stage on the routed database, because its
router (which held every untouched net as special wiring) ended with
DRT-1231. For run 010 we changed the repair stage's routing, added a leakage
recovery stage and the view checks, and ran the back end from run 009's
routed database (``5_2_route.odb`` of commit b01b1d7's scripts; no earlier
stage was redone) with the scripts of commit 6f9ba15 at 8 threads.

Repair routing
--------------

The repair's nets now lose their wires and the whole router runs on the
routed database (``flow/eco_route.tcl``). Its first attempt again stopped with

::

   [ERROR DRT-1231] Pin u_solver/g_csf_knot\[16\].knot_value\[8\]$_DFF_P_/SE does not have access point

about five minutes into iteration 0, on the scan-enable net that the repair
never touched. The recipe now lists such a pin, takes its net's wire off as
well and runs the routing again (at most six attempts). The second attempt
finished.

In a first test of that loop, iteration 0 left 1,438 markers all over the
die and iteration 2 still had 1,277, nearly all M1 and M2 spacing between
existing clock wires and the rails at clock-gate pins:

::

   violation type: Metal Spacing
     srcs: net:clknet_0_u_degamma\/g_channel\[2\].g_knot\[26\].knot_clk net:VSS
     bbox = (23.7820, 10.2240) - (23.8190, 10.2510) on Layer M2

The first routing had left none there, so the router judged the existing
clock wires by the tree's double-spacing rule, which they only meet where
they were drawn with it. With the rule taken off the 509 clock nets before
the router runs (the wires keep their drawn shapes), the repair routed clean:

=========  ==========================  ======================
Iteration  Markers, with the rule off  Test with the rule on
=========  ==========================  ======================
0          227                         1,438
1          10                          1,279
2          4                           about 1,270, stopped
last       0                           --
=========  ==========================  ======================

The routing took 14 minutes at 8 threads (peak 29.1 GB), after 4 minutes of
pin access, and the stage about 40 minutes with the failed first attempt.
The repair itself found 2 slew violations (2 buffers), no setup endpoint and
12 hold endpoints under its 5 ps margin (12 hold buffers): 14 cells and 28
nets, 100,266 of 100,298 fillers unchanged. After extraction setup was
+24.7 ps and hold +5.1 ps, with no slew, capacitance or fanout violation.

Clock buffers far from their loads
----------------------------------

clk's latest registers in run 009 (502 ps at SS, against a 95% arrival of
469 ps) sit behind tree buffers that legalization had pushed out of the SRAM
cluster: a buffer 40 um from the leaves that sit beside its own driver
(``u_accumulator``), and a fanout-one buffer at the far end of a 40 um wire
with 107 ps of slew at its load (``u_solver/g_read_register[1]``). A script
in the repair stage moved three such buffers to the middle of their wires and
gave three far load groups a buffer of their own, before the timing repair.
Routed and extracted, the moved solver buffer had loaded its gate's root net
from 23 to 56 fF, and hold at FF fell to -59.6 ps on 46 endpoints (up to
-56 ps in ``u_solver/g_read_register[1]``, -13 ps in ``u_accumulator``),
which the repair, working on estimated parasitics for those nets, had not
seen. That script was taken out again, so clk's skew stays as in run 009.

Leakage recovery
----------------

``flow/recover.tcl`` swaps cells one Vt step up (SLVT to LVT, LVT to RVT)
on the repaired, routed database, with the footprint checked first: the 404
flavour pairs of the kit have the same size, pin shapes and routing
obstructions, and differ only in their implant layers. The plan:

- Rounds at falling worst setup slack of the cell at SS (300, 200, 140, 100,
  70, 50, 35 and 25 ps). In a round every eligible cell steps once, so a
  cell with room can step twice over the rounds.
- After each round, every endpoint under 15 ps of setup at SS or 5 ps of
  hold at FF (or under its slack before the recovery, where that was lower)
  and every pin newly over its slew or capacitance limit sends back the
  round's cells on its path, on the side loads of the path's nets and on the
  clock nets of its two registers.
- Kept at their Vt: the cells of the paths that the specification names as
  critical (``u_degamma``, ``u_apply``, ``u_regamma``, ``u_dither`` and the
  solver's sum across lanes in ``u_solver``) under 60 ps of setup; the clock
  tree above its leaves and the clock gates, whose delay the port budgets,
  the SRAM leads and aclk's alignment rest on; cells whose output slew is
  over 80% of the limit.
- Clock leaves last, and only those whose registers are 15 ps ahead of the
  clock's latest, so that a later arrival narrows the skew.

The stage took about 8 minutes and kept 37,845 of the swaps it tried:

=====  ================  ===========  ==========  =============
Round  Setup slack from  Cells tried  Kept        Worst setup
=====  ================  ===========  ==========  =============
1      300 ps            14,052       14,050      24.7 ps
2      200 ps            12,034       11,973      19.6 ps
3      140 ps            5,204        4,700       15.1 ps
4      100 ps            4,385        3,164       15.1 ps
5      70 ps             3,535        1,667       15.3 ps
6      50 ps             2,631        623         15.5 ps
7      35 ps             2,524        228         15.5 ps
8      25 ps             2,650        84          15.5 ps
leaves                   1,395        1,356       15.2 ps
=====  ================  ===========  ==========  =============

The 15 ps setup margin limited the recovery from round 3 on: the cells left
below RVT (1,454 SLVT and 5,532 LVT) lie on paths that round 3 had already
brought to the margin. Of the SLVT cells left, 467 are in ``u_current``,
431 in ``u_apply``, 171 in ``u_gain`` and 85 in ``u_accumulator`` (counted
in the final netlist by instance name); the LVT ones include the clock tree
above its leaves, which the plan keeps. Hold stayed at +5.1 to +5.2 ps at FF. The clock leaves that
swapped left clk's latest register where it was (502.5 ps at SS), so the
skew did not move.

Vt census and TT leakage on the same routed database (``vt-census``; the
SRAM figures come from typical-only models and are estimates):

========  =======================  =======================  ============  ===========
Vt        Cells (area) before      Cells (area) after       TT before     TT after
========  =======================  =======================  ============  ===========
SLVT      13,549 (1,726.0 um2)     1,454 (178.1 um2)        137.00 uW     14.80 uW
LVT       19,187 (4,788.1 um2)     5,532 (877.5 um2)        43.88 uW      9.75 uW
RVT       49,474 (4,912.8 um2)     75,224 (10,371.3 um2)    3.68 uW       8.44 uW
Logic     82,210 (11,426.9 um2)    82,210 (11,426.9 um2)    184.56 uW     33.00 uW
SRAMs     6 (5,617.9 um2)          6 (5,617.9 um2)          773.40 uW     773.40 uW
========  =======================  =======================  ============  ===========

By cells the mix went from 16.5% SLVT and 60.2% RVT to 1.8% and 91.5%, and
the logic's leakage at TT fell by 82%. The SRAM estimate is unchanged and is
now 96% of the block's leakage.

Setup and hold after extraction, one corner a session
(``scripts/mode_slack.tcl``), in ps:

==============  =====  =============  =============
Database        Mode   SS setup/hold  FF setup/hold
==============  =====  =============  =============
Repaired        func   +24.7 / +7.6   +314.1 / +5.1
Repaired        shift  +927.4 / +7.6  +934.8 / +5.1
Recovered       func   +15.2 / +20.1  +300.8 / +5.2
Recovered       shift  +920.9 / +20.1 +934.5 / +5.2
==============  =====  =============  =============

No endpoint has negative slack in either database (TNS 0).

Views
-----

``make views`` wrote the GDS, the abstract, a Liberty model a corner (each in
a session of its own, from the functional constraints without the input
driver), the routed netlist, the SPEF and each mode's SDC from the final
database. ``make check-views`` read each once:

- The abstract with the kit's technology LEF in OpenROAD: 202 signal pins,
  every one on an edge, the supply pins on M9 alone, obstructions on M1 to
  M7 and none of them in the keep-out corner. Seen to fail on a copy whose M3
  obstruction covered the corner, and on a pin list with a port missing.
- The netlist on the kit's cell and SRAM abstracts in OpenROAD: linked,
  82,216 instances, 6 SRAMs, its ports equal to the abstract's pins.
- Each Liberty model in OpenSTA (``sta``) on a one-instance top, against the
  flat timing of the final database at the same corner in OpenROAD, with the
  functional constraints (the port budgets moved by their reference
  register's clock arrival, since the top can't name it). Worst slack in ps:

======  ========  ===============  ===============  ===============  ===============
Corner  Ports     Flat setup       Model setup      Flat hold        Model hold
======  ========  ===============  ===============  ===============  ===============
SS      inputs    115.8            137.5            54.1             77.8
SS      outputs   362.5            363.0            100.7            116.8
TT      inputs    236.2            254.6            29.5             46.3
TT      outputs   420.6            418.6            65.5             78.8
FF      inputs    300.4            316.0            13.4             31.3
FF      outputs   449.7            447.1            45.8             57.2
======  ========  ===============  ===============  ===============  ===============

The output arcs agree within 3 ps for setup. The models are optimistic on
the inputs by 16 to 22 ps for setup and 17 to 24 ps for hold, and on output
hold by 11 to 16 ps. ``write_timing_model`` writes its arcs without the
constraints' derates (a first read that kept the top's derates off the
model made the outputs 37 ps optimistic at SS), and the setup and hold arcs
of the input pins take no derate at the top, so the 5% on the clock
latency inside the block is missing there. The port timing table is a
report, not a check.

Sign-off
--------

``signoff run signoff/pilchard_dpl.toml --record`` and, beside it,
``signoff run signoff/pilchard_dpl.toml --release`` (7 jobs each, about
17 minutes) both ended in SIGNOFF PASS, with 28 and 29 checks passing and
none open. A first pair of runs had failed in ``size``, ``equiv``,
``gatesim`` and (the release run) ``rtl``, ``structure``, ``crossings``,
``power`` and ``ir``, because their Yosys processes were killed from outside
(exit -15) while a stray synthesis was stopped; nothing in the design
changed between the two pairs.

=================  ============================================
Figure             Run 010
=================  ============================================
Setup, SS          +15.2 ps (func), +920.9 ps (shift)
Hold, FF           +5.2 ps in both modes
Power, TT          60.6 mW (SRAMs 39.9 mW, leakage 0.81 mW)
IR drop            0.58% (4.1 mV)
Wire               528,359 um on M2 to M7, no router marker
DRC, LVS           pass, pass
Coverage           99.0% of lines, 97.9% of branches
Mutants            30 of 30 and 20 of 20 caught
=================  ============================================

The own checks on the final database: ``reset-x``, ``check-keepout``,
``vt-census`` (1.8% SLVT, 91.5% RVT), ``scan-shift`` (768 bits through the
eight chains) and ``check-views`` pass. ``clock-tree`` fails on clk's skew
(84.5 ps at SS, 63.6 ps at FF, limit 60) and passes aclk's balance (-13.0 ps)
and the SRAM leads (45.0 to 87.6 ps). That stays open in
``signoff/pending``.

Not checked here: the whole chain from synthesis was not rerun in this run.
Its stages up to detailed routing are run 009's, and make's content checksums
found their inputs unchanged, so ``make signoff`` on this checkout redoes
only the repair and what follows.
