Run 007: rebuild from the committed flow and detailed route
===========================================================

Runs 004 to 006 started from a clock-tree database made with an uncommitted
edit of ``flow/cts.tcl``, so we rebuilt the frozen RTL from synthesis with the
committed scripts (``make route``, 8 threads) before spending two hours in the
detailed router. The floorplan, placement and tree are those of the scripts at
commit 0002333; the route stage is that of commit 07eb5a3.

Before routing, a trial stream of run 006's database through sign-off's DRC
deck found two V7 arrays hanging over the end of an M7 stripe where it stops
at the keep-out inside an M8 strap (V7.AUX.1 at 231.34, 103.35). The route
stage now removes grid vias from V5 up whose cuts are not inside both metals.
It removed two, at (231.184, 103.364) and (242.000, 103.364).

========================  ==========  ==========
Stage                     WNS (ps)    Hold (ps)
========================  ==========  ==========
Placement                 --          --
Clock trees               0           --
Global route (estimate)   +2.0        +9.4
Detailed route (RCX)      -42.1       +2.4
========================  ==========  ==========

Global routing had no overflow, with M2 at 34.3% and M3 at 35.0% of their
capacity after the reserves of run 006. The detailed router converged this
time:

=========  ==========  =================
Iteration  Markers     Elapsed
=========  ==========  =================
0          27,620      24 min
1          5,606       33 min
2          4,453       28 min
3          205         18 min
4          39          5 min
5 to 48    5 to 2      about 30 min
=========  ==========  =================

It ended after 2 h 12 min (peak 33 GB) with 532,196 um of wire, 837,067 vias
and two markers left, both M4 spacing between a wire and an SRAM data pin
(``atten_rdata[0]`` at ``u_atten_y_even`` and ``atten_rdata[64]`` at
``u_atten_y_odd``). Extraction then showed 26 setup endpoints missed by up to
42.1 ps (TNS -181.5 ps), all in the solver's step logic behind
``u_solver/step_chunk[0][2]``, whose inverter (INVx1) drove 18.9 fF with a
296 ps slew, and 31 nets over the 320 ps slew limit. Those were left for the
repair stage on the routed database (run 008).

Sign-off
--------

The repair stage did not exist yet, so the final database, GDS and views of
this run were made in a copy of the build (``build/route7``) whose finish stage
read the routed database directly. The whole sign-off run on it (``signoff
run signoff/pilchard_dpl.toml -D build=build/route7 --record``) took 26
minutes at 5 jobs and ended in SIGNOFF FAIL with 25 checks passing, six not
applicable and three failing:

===========  ===============================================================
Check        Result
===========  ===============================================================
slack        setup/func/SS -42.1 ps, 12 of 20,950 endpoints, TNS -181.5 ps;
             hold met (+2.4 ps)
electrical   slew over 320 ps on 87 pins at SS, 14 at TT, 27 at FF, in both
             modes
routing      the router's two M4 spacing markers at the SRAM data pins
===========  ===============================================================

Power on the workload was 59.6 mW at TT (39.9 mW in the SRAMs, from their
Liberty and the specification's per-macro figures), and the static drop
0.59% (4.1 mV) with each rail fed over its 23 M9 pins. DRC passed on the 68
windows that the deck drew of 338, LVS (a trace of metal and vias to the cell
pins, since the kit has no LVS deck) passed, and so did gatesim on both
netlists, equiv, rtl, crossings and the clock, port and constraint checks.

The own checks on the same database: ``check-keepout``, ``vt-census``
(16.9% SLVT, 60.8% RVT, 955 uW leakage at TT) and ``scan-shift`` (all eight
chains flushed) passed. ``clock-tree`` failed, with a ``clk`` spread of
144.3 ps at SS and 95.1 ps at FF over all sinks against the project's 60 ps,
and the ``aclk`` mean 31.7 ps from ``clk``'s at SS against 30 ps.

=========  =========  =========  =========  =========
Clock      Corner     Minimum    Mean       Maximum
=========  =========  =========  =========  =========
clk        SS         268.5      337.5      412.8
aclk       SS         364.5      369.2      375.5
clk        FF         164.8      203.2      259.9
aclk       FF         212.5      215.8      220.4
=========  =========  =========  =========  =========
