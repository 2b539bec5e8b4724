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
