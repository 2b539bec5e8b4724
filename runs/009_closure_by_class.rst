Run 009: violations of run 007 fixed at their causes
=====================================================

Run 007 reached sign-off with setup, slew and two router markers failing,
and the own clock-tree check failing. For run 009 we went back to the cause
of each class in the scripts that build the database, took the die to 2:1,
and rebuilt the frozen RTL from synthesis with the scripts of commit b01b1d7
for every stage up to detailed routing (8 threads).

Outline
-------

The die was 250.56 x 127.44 um around a 2:1 core. The east and west margins
are now 4.32 um and the north and south ones 2.16 um, so the die is
254.88 x 127.44 um (32,482 um2) around the same 246.24 x 123.12 um core at
53.0%. The SRAM cluster moved 3.24 um east with the centre line.

Parasitic estimate and margins
------------------------------

We read run 007's global-route database with the flow's estimate and again
with its SPEF, on every 20th signal net (3,867 nets):

====================  =========  ===============  ===============
Nets by estimate      Nets       Wire C, SPEF/GR  Median
====================  =========  ===============  ===============
0.2 to 1 fF           2,531      0.60             0.55
1 to 2 fF             231        0.86             0.84
2 to 5 fF             158        0.92             0.90
5 to 10 fF            107        0.97             0.96
above 10 fF           141        1.10             1.13
====================  =========  ===============  ===============

The wire delay from driver to latest load read 1.14 to 1.29 times the
estimate on nets with more than 2 ps of it. Run 007's worst path was 42 ps
slower from clock pin to data pin after extraction, 17 ps of it in the
INVx1 whose net grew from 16.0 to 18.9 fF, and its clock skew 8 ps worse.
The long nets decide timing, so the flow now estimates signal wires on M2
to M7 10% above the platform's resistance and capacitance
(``flow/load.tcl``), and short nets stay overestimated. Global routing
repairs setup to +30 ps, the tree stage to +15 ps. Electrical repair works
20% inside the slew and capacitance limits at every stage. Hold keeps its
10 ps margin at global routing, because run 007 lost 7 ps of hold from
global route to extraction and sign-off read the same hold as the flow (a
20 ps margin found 4,058 endpoints at global routing and had not finished
after 20 minutes, so it was stopped).

SRAM data pins
--------------

The two M4 markers of run 007 lay between ``rd_out[0]`` of the upper
attenuation bank of each column and the lower bank's M4 obstruction, 48 nm
below the pin. The router treats the obstruction as wide metal, which needs
72 nm, so no wire could touch the pin cleanly. A two-SRAM routing test
reproduced both markers with the banks abutted and had none with a gap of
one M4 pitch (0.048 um). A gap of 0.024 um put the lower bank's pins off the
M4 tracks. The floorplan now stacks the banks 0.048 um apart.

Clock trees
-----------

On run 007's routed database the registers of ``clk`` spread 118.6 ps at
SS, 48.7 ps within the ungated tree and the rest between the trees of the
248 clock gates, from the lanes' (299 ps) to the accumulator's and some
knot gates' (388 ps). The own check had counted the early SRAM clock pins
into the skew, and it ignored the driving cell that the constraints put on
the clock ports. Read with the functional SDC, run 007's ``aclk`` mean was
0.0 ps from ``clk``'s at SS, so that finding came from the check.

The tree stage now moves every clock gate to the middle of its registers
before the tree is built, and after the tree delays early groups of
registers (by clock gate, then by leaf buffer) up to the arrival that 95%
of them reach, with buffers ahead of the gate or leaf. In the flow's own
estimate after legalization:

=====================  ================  ================
clk registers at SS    Before balance    After
=====================  ================  ================
Earliest               370.6 ps          426.5 ps
Latest                 484.0 ps          474.5 ps
Skew buffers           --                625
=====================  ================  ================

Scan enable in shift
--------------------

``scan_en`` was held at 1 in ``shift`` by case analysis, so its paths were
timed in no sign-off mode. In ``shift`` it is now free with the 2 ns input
budget of the other inputs. An early sign-off run on the placed database
passed with it (``constrained``, ``exceptions`` and ``sdc``).

Repair stage routing
--------------------

The repair stage now routes only the nets that lost their wires, with every
other net held as special wiring and put back unchanged afterwards
(``flow/route_nets.tcl``). On the flow's gcd example, 10 changed nets routed
in about 20 s and all 433 other nets came back identical. On run 007's
database with 96 nets destroyed, the router's first iteration still
visited the whole die and had reached 10% after 5.6 minutes at 4 threads
with 14.5 GB, so the stage stops the router after that iteration.

Results
-------

========================  ==========  ==========  ==============
Stage                     WNS (ps)    Hold (ps)   Run 007
========================  ==========  ==========  ==============
Placement (ideal)         +65.9       --          --
Clock trees               +27.2       +5.7        0 / --
Global route (estimate)   +30.0       -0.4        +2.0 / +9.4
Detailed route (RCX)      +24.6       -6.5        -42.1 / +2.4
========================  ==========  ==========  ==============

Global routing had no overflow, with M2 at 33.4% and M3 at 34.3%. The tree
stage added 4,239 hold buffers and global routing 262. The detailed router
converged in 2 h 11 min at 8 threads (peak 32.8 GB):

=========  ==========  ==========
Iteration  Markers     Run 007
=========  ==========  ==========
0          20,070      27,620
1          4,694       5,606
2          3,671       4,453
3          180         205
4          42          39
5          23          --
last       0           2
=========  ==========  ==========

No marker was left, so the SRAM pins routed clean. Setup at SS came out
5 ps below the global-route estimate, against 44 ps in run 007. The hold
misses are scan-input paths from ``u_solver/unity_pass``, which setup repair
had upsized to SDFHx2, to ``u_accumulator/s4_position[8]`` and two other
flops, 46 ps apart in clock arrival. The global-route stage's last
legalization had left the first at -0.4 ps. The slew misses sit on two nets
of the solver (``u_solver/_7018_/B`` and its neighbours, 366 to 372 ps in
the flow).

The repair stage found those: 2 slew buffers, no setup endpoint, 4 hold
buffers, 6 cells and 12 nets to route, 100,282 of 100,296 fillers
unchanged. The router then stopped 6 minutes into its first iteration:

::

   [ERROR DRT-1231] Pin u_solver/g_csf_knot\[16\].knot_value\[8\]$_DFF_P_/SE does not have access point

A second attempt with a scratch copy of the routing step, which also routed
every net with a pin within 3 um of the changed nets' cells (6,252 nets),
got past that point but had 6,317 markers at 30% of its only iteration, and
was stopped. So the repair stage has not finished a run on this block, and
the final
database, GDS and views were made in a copy of the build (``build/route9``)
whose finish read the routed database directly.

Sign-off
--------

``signoff run signoff/pilchard_dpl.toml -D build=build/route9`` took about
25 minutes at 5 jobs and ended in SIGNOFF FAIL, with 25 checks passing:

===========  ===============================================================
Check        Result
===========  ===============================================================
slack        setup met at every corner (+24.6 ps at SS); hold -6.5 ps at FF
             on 3 endpoints and -2.7 ps at SS on 1, in both modes
electrical   slew over 320 ps on 52 pins at SS, 42 at TT, 61 at FF
routing      no marker; failed only on the pending row of run 007's markers
record       the figures moved from run 007's (renewed with --record)
===========  ===============================================================

Power on the workload was 61.5 mW at TT (39.9 mW in the SRAMs), the static
drop 0.58% (4.1 mV), DRC and LVS passed, and so did gatesim, equiv, rtl,
crossings, the bench, coverage (99.0% of lines, 97.9% of branches) and the
mutants, of which none survived this time (50 caught, 1 equivalent, 1 set
aside). The die is 32,482 um2.

Own checks on ``build/route9``: ``check-keepout``, ``vt-census`` (16.5%
SLVT, 60.2% RVT, 958 uW at TT), ``scan-shift`` and ``reset-x`` passed.
``clock-tree`` failed on the skew of ``clk`` alone:

=====================  ==========  ==========  ==========  ==========
clk registers          Run 007 SS  Run 009 SS  Run 007 FF  Run 009 FF
=====================  ==========  ==========  ==========  ==========
Skew (ps)              124.6       86.0        90.2        63.6
aclk mean less clk's   -0.0        -7.2        +1.2        -1.9
SRAM leads (ps)        21 to 73    39 to 81    5 to 41     18 to 47
=====================  ==========  ==========  ==========  ==========

The latest registers of run 009 lie well behind the rest: read without the
constraints, 37 of them arrive after 408 ps at SS, against 405 ps for the
99th percentile and 428 ps for the latest. Those traced (the accumulator's)
hang behind a tree buffer that legalization pushed out of the SRAM cluster
to x = 155.8 um, 40 um east of its loads, so the tree runs east and back. Those buffers need a place inside the cluster's
register bands, or the tree builder a blockage over the cluster.

Not done: the repair stage's run, so hold, slew and the clock skew stay
open, and ``make signoff`` from a clean checkout stops at the repair stage.
