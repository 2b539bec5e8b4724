Run 004: frozen RTL, first pass through the back end
====================================================

This run takes the frozen RTL through every stage with 6 threads, in a build
folder of its own (``make finish BUILD=build/freeze NUM_CORES=6``). Synthesis
gave 75,382 cells (69,800 logic cells), and the floorplan sized the core at
246.24 x 123.12 um for 53.0% utilization.

The first global route stopped with ``GRT-0116``. Five gcells at the south
edge of the SRAM cluster (y = 35 um, x = 86 to 123 um) had one track of
horizontal overflow, where the read buses and the clock nets leave the macros,
while the layers averaged 25% use::

   comment: capacity:16 usage:17 overflow:1
   bbox = (86.0700, 34.7700) - (86.6400, 35.3400) on Layer -

The platform reserves 25% of every layer for the detailed router. We lowered
the reserve to 15%, and the next global route had no overflow.

Scan stitching made eight chains: chain 0 holds the 388 ``aclk`` flops and
chains 1 to 7 hold 1,382 or 1,383 ``clk`` flops each. The clock tree step
balanced the mean register arrival of ``aclk`` to that of ``clk`` (388.0 and
389.9 ps at SS, 222.7 and 223.9 ps at FF) and hung the SRAM clock pins on the
register tree 35 to 75 ps early, which removed the hold buffers that their
input hold would need.

===========================  ==========  =========  =============
Stage                        WNS (ps)    TNS (ps)   Hold WNS (ps)
===========================  ==========  =========  =============
Placement (ideal clocks)     0 (+30.2)   0          -0.2
Clock trees, repaired        0 (+6.2)    0          +7.7
Global route, repaired       0 (+6.2)    0          +10.0
===========================  ==========  =========  =============

Setup and hold are from the flow's own reports at SS and FF with estimated
parasitics, not from sign-off. The global-route report still lists clock-pin
slew of up to 421 ps (limit 320) on the 128 flops behind one read-register
clock gate of the solver, whose gated net was not buffered by the tree. The
project's clock report on the tree database gives a ``clk`` spread of 127.7 ps
at SS over all 9,684 sinks, SRAM pins included. The Vt census at global route
is 16.9% SLVT, 22.3% LVT and 60.8% RVT of 79,965 logic cells, inside the
targets before any recovery, with 955 uW of leakage at TT (773 uW of it in the
SRAMs' typical-only models, an estimate).

Detailed routing was still running when this record was written; its figures
and sign-off's follow in the next record.

The back-end scripts were still being edited while this run went through
them. The clock-tree and detailed-route stages ran intermediate edits of
``flow/cts.tcl`` and ``flow/route.tcl`` that are not committed as such (the
run's checksum files hold their hashes), so a rebuild from the committed
scripts may differ from this run after placement.
