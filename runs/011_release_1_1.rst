Run 011: release 1.1
====================

Release 1.0 signed off, but ``make signoff`` failed on the project's own
clock-tree limit, its Liberty models flattered the block, and a clean rebuild
was reported at more than six hours. For run 011 we changed the placement,
the tree stage, the repair stage's fill and the view generator, and rebuilt
the frozen RTL from synthesis on a new machine with an empty ``build/`` link,
at 8 threads. The chain ran stage by stage with ``make`` (synthesis to
routing with the scripts of commit af624eb, the repair and what follows with
those of commit fae096f); make's content checksums found every earlier stage
unchanged at each step.

Placement
---------

Run 009's router had left about 4,000 M2 and M3 markers after three
iterations, mostly end-of-line and spacing among abutted cells in the strips
between each lane and its SRAM column and under the cluster, where global
routing had room. A density map of a first placement of this run (5 um
squares) showed no hot spot there: cells filled 50 to 65% of the rows and
pins stood at 12 to 18 per um2 all over the die, with the pin channel and the
south centre at the top of that range. We gave every cell one free site on
each side, in global placement and in every legalization.

The legalizer crashes in its padding check on the cells of a region (signal
11 in ``PlacementDRC::checkPadding``, seen on the placed database and gone
with the regions removed), so the lane regions now come off after global
placement, once they have placed the lanes.

The placement came out at -52.7 ps (ideal clocks) against +65.9 ps in run
009. The worst path runs from ``u_solver/relax[0]`` through an INVx2 that
drives 26 fF to both lanes. The tree stage's repair closed it (+16.7 ps).

Clock trees
-----------

The tree stage now places each clock gate and clock buffer itself, and the
legalizer moves the other cells around it (``flow/clock_cells.tcl``). Clock
gates and leaf buffers get the free site nearest the middle of their loads.
Upper buffers get the site nearest the tree builder's place, or the middle of
their loads where that lies more than 20 um away. The tree builder moves the
clock gates off their sites, so they are placed again after it.

The stage's report (``reports/4_cts_clock_cells.txt``) gives each clock cell's
move and its distance to its loads, under plain legalization of the same tree
and with the clock cells placed first. Plain legalization moved the tree's
buffers at most 19 um, so the long leaf wires of release 1.0 came from the
tree itself. The configuration registers stand by the units they steer, and
the builder's leaves over them reached 66 um. Registers more than 20 um from
their leaf now go, in groups, to copies of the leaf buffer on its input net
(69 copies here).

The builder's dummy loads (840 inverters on this placement) are gone. The
register-group balance slows light leaves down with buffers ahead of them,
which switch less capacitance. The last balance round had done nothing
before, because the SRAM branch code overwrote its target, and it now has
its own.

The same placement was run through the tree stage of release 1.0 and through
the new one with and without dummy loads. Figures are the flow's own, on
parasitics estimated from placement. Skew is from the own ``clock-tree``
check, clock power from ``scripts/clock_power.tcl`` (TT, every clock net
toggling each cycle, so an ungated upper bound).

================================  ============  ==============  ============
Tree stage                        Release 1.0   New, dummies    New (used)
================================  ============  ==============  ============
Leaves over 20 um to a register   67            --              0
Farthest register of a leaf       59.2 um       --              19.9 um
Skew buffers                      514           479             758
Clock buffers (with ICGs: 248)    3,320         3,298           2,622
Switched capacitance              15.58 pF      15.56 pF        14.09 pF
Clock power at TT                 12.84 mW      12.79 mW        9.70 mW
clk skew, SS / FF (estimate)      45.6 / 28.6   33.4 / 25.3     38.2 / 29.2
Setup / hold after repair         +21.7 / +5.7  +18.2 / +7.3    +16.7 / +8.3
================================  ============  ==============  ============

The tree stage added 3,775 hold buffers. At global routing the own check
still read 37.8 ps at SS and 29.3 ps at FF on the placement estimate.

Global and detailed routing
---------------------------

Global routing had no overflow, with M2 at 38.2% and M3 at 38.9% of their
capacity after the reserves (run 009: 33.4% and 34.3%), 708,104 um of route,
and +24.4 ps of setup and +10.0 ps of hold after its repair (379 hold
buffers).

The detailed router converged in 1 h 52 min at 8 threads (peak 32.5 GB), with
571,772 um of wire and 838,123 vias:

=========  =======================  =============================
Iteration  Markers, run 011         Run 009 (2 h 11 min, 32.8 GB)
=========  =======================  =============================
0          24,293 (26 min)          20,070
1          4,411 (39 min)           4,694
2          3,396 (28 min)           3,671
3          159 (17 min)             180
4          7 (3 min)                42
5          0                        23, then 0 later
=========  =======================  =============================

Padding did not cut the first iterations. It spread the cells, so global
routing carried 14% more demand on M2 and M3, and iteration 0 left more
markers than in run 009. The route still ended five iterations in. On this
machine the router's iterations took 26, 39 and 28 minutes, against the 61,
81 and 77 minutes reported for the release 1.0 rebuild, so the machine, not
padding, made most of the difference. The markers per iteration could not be
mapped, because ``-drc_report_iter_step`` wrote no file before the last
iteration. Synthesis took 3 minutes, placement about 12, the tree stage about
25 and global routing about 12; the chain ran stage by stage between other
work, so no single wall-clock figure for it was taken.

After extraction setup was +29.3 ps and hold -4.4 ps.

Repair
------

The repair found 15 hold endpoints under its 5 ps margin and added 8 hold
buffers (14 cells and 28 nets in all). Fill now comes out only within 5 um
and one row of the new cells (691 fillers), so that every other cell keeps
the neighbours its pins were routed with.

That did not cure DRT-1231. The first routing attempt stopped on
``u_solver/step_chunk[0][13]$_DFF_P_/SE`` and the second on
``u_accumulator/record_current[15]$_DFFE_PP_/SE``, both scan-enable pins on
nets that the repair never touched. The instances, their orientation and
every cell within 3 um and one row of the first were the same in the routed
and the repaired databases, so neither fill nor a neighbour took the access
points away. The third attempt routed clean (80 markers after iteration 0,
none after iteration 1, 15 min, peak 30.4 GB). Setup was then +29.2 ps and
hold +2.3 ps after extraction.

Leakage recovery
----------------

The recovery stage, unchanged, kept 37,905 swaps (worst setup 15.0 ps at SS,
hold 2.4 ps at FF). Setup and hold after extraction, one corner a session,
in ps:

==============  =====  =============  =============
Database        Mode   SS setup/hold  FF setup/hold
==============  =====  =============  =============
Repaired        func   +29.2 / +15.8  +306.0 / +2.3
Repaired        shift  +930.2 / +11.0 +936.2 / +2.3
Recovered       func   +15.0 / +17.8  +285.9 / +2.4
Recovered       shift  +924.2 / +17.6 +936.2 / +2.4
==============  =====  =============  =============

======================  ====================  ====================
Vt census, TT leakage   Release 1.0 (run 010)  Run 011
======================  ====================  ====================
SLVT                    1.8%                   1.6%
RVT                     91.5%                  92.3%
Logic leakage at TT     33.0 uW                29.5 uW
======================  ====================  ====================


Clock skew after routing
------------------------

The extracted tree did not hold the estimate. With the routed database's
SPEF, clk's registers spread from 418.3 to 560.4 ps at SS (142.1 ps) and
from 241.7 to 349.5 ps at FF (107.8 ps), against 60 ps. 90% of them lie
between 425.2 and 485.5 ps, and 98% between 421.4 and 501.5 ps. The tail
is the accumulator's gated tree. Its upper buffers stand 33 to 57 um apart
across the pin channel, and one stage (``clkbuf_3_2_0`` of
``u_accumulator/datapath_clk``, 7 loads, 25.8 fF of routed net) took 92 ps
at SS where the placement estimate had the whole tree within 37 ps. 116 of
its registers arrive after 500 ps. The early end is the pixel pipeline
(``u_gain``, ``u_regamma``, ``u_apply``).

Placing the clock cells by their loads removed the long leaf wires, but the
balance still rests on the placement estimate of the clock wires, and that
estimate is several times too fast for the routed upper nets. Balancing
needs routed or at least globally routed clock parasitics, and a tree for the
accumulator that does not cross the channel. A new tree needs a new route,
which did not fit in this run.

Views
-----

The Liberty models are now corrected in the session that writes them: every
port is timed flat with the derates and the input driver, and each setup and
hold constraint and clock-to-output table is set from that path, 0.5 ps
towards pessimism, with separate min output arcs. The tool's own model had
also left out the driver's slew and the min output delays, and had taken the
clock latency off the resets' max delay (300 to 420 ps optimistic on
``rst_n`` and ``aresetn``, which the old group-level table never showed).
``make check-views`` now compares every port and fails outside 0 to 2 ps of
pessimism. On the global-route database, models written the old way failed
it at all 388 port checks of each corner, for example::

   view_ports: FAIL, ss pix_in_data[0] hold flat 63.6 model 104.6, pessimism -41.0 ps outside 0 to 2
   view_ports: compared ss 388 port checks, 388 outside 0 to 2 ps

On the final database the corrected models passed, worst per group in ps:

======  ========  ===============  ===============  ===============  ===============
Corner  Ports     Flat setup       Model setup      Flat hold        Model hold
======  ========  ===============  ===============  ===============  ===============
SS      inputs    70.2             69.6             38.9             38.4
SS      outputs   366.8            366.3            94.8             94.3
TT      inputs    212.4            211.9            19.5             19.0
TT      outputs   425.6            425.1            59.5             58.9
FF      inputs    287.3            286.8            12.1             11.6
FF      outputs   458.8            458.3            39.1             38.6
======  ========  ===============  ===============  ===============  ===============

Every port lay 0.5 to 0.6 ps pessimistic (run 010's models: 16 to 24 ps
optimistic on the inputs, 11 to 16 ps on output hold).

Sign-off
--------

``signoff run signoff/pilchard_dpl.toml --record`` ended in SIGNOFF PASS with
28 checks passing, and wrote this run's figures to ``runs/signoff.csv``.
After it, ``signoff run signoff/pilchard_dpl.toml --release`` and, beside it,
``make signoff`` (which found every stage up to date) both ended in SIGNOFF
PASS with 29 checks passing. ``make signoff`` then exited non-zero, because
its own checks stop at ``clock-tree``.

=================  ============================================
Figure             Run 011
=================  ============================================
Setup, SS          +15.0 ps (func), +924.2 ps (shift)
Hold, FF           +2.4 ps in both modes
Power, TT          58.7 mW (SRAMs 39.9 mW, clock network 6.3 mW,
                   leakage 0.81 mW; run 010: 60.6 mW)
IR drop            0.58% (4.1 mV) on VDD, 0.48% on VSS
Wire               571,794 um on M2 to M7, no router marker
DRC, LVS           pass, pass
Coverage           99.0% of lines, 97.9% of branches
Mutants            30 of 30 and 20 of 20 caught
=================  ============================================

The own checks on the final database: ``reset-x``, ``check-keepout``,
``vt-census``, ``scan-shift`` (768 bits through the eight chains) and
``check-views`` pass. ``clock-tree`` fails on clk's skew (137.3 ps at SS,
104.4 ps at FF, limit 60) and passes aclk's balance (-2.3 ps) and the SRAM
leads (33.0 to 97.6 ps at SS).

Not checked or not met
----------------------

- clk's register skew is worse than release 1.0's (137.3 against 84.5 ps at
  SS), so ``make signoff`` still exits non-zero on the own ``clock-tree``
  check. The tree stage's figures were judged on the placement estimate,
  which did not predict the routed clock nets. No attempt was made to
  balance on extracted parasitics in this run, because a new tree needs a
  new route.
- DRT-1231 in the repair's routing is not fixed. Taking the fill out only
  around the new cells kept the neighbours of the failing pins, and the
  router still stopped twice. The retry loop routed the third attempt.
- Placement padding did not reduce the router's markers. It stays in because
  the release run was built with it; whether it helps elsewhere was not
  measured. The router wrote no marker report per iteration, so the markers
  were not mapped.
- The comment in ``flow/eco.tcl`` gives the DRT-1231 stops of runs 009 and
  010 as the reason for keeping the fill. That reason is refuted by this run;
  the comment was left as it stands so that the repair stage's checksum stays
  that of the release run.
- The clock power figures of the tree comparison come from default activity
  (every clock net toggling each cycle), not from the workload.
