Run 002: two lanes, synthesis through placement
===============================================

With ``LANES = 2`` the netlist has 74,910 cells, of which 69,800 are logic
cells (5,110 buffers and ties). Standard cells take 9,650 um2 and the six
SRAMs 5,618 um2. The floorplan scripts sized the core from that at 52.9%
utilization, 246.24 x 123.12 um, and placed the macro cluster, the lane
regions, the keep-out and the pins.

The first placement read WNS -312 ps and TNS -318 ns. Every top path started
at ``scan_en``, which the flow mode timed at the functional clock into every
scan flop's SE pin through ten buffers::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_solver/g_lane[1].u_lane/local_error_bound[4]$_DFF_P_
   ...
   -311.9   slack (VIOLATED)

The same database timed in ``func`` mode, where ``scan_en`` is held at 0, gave
WNS -18.5 ps and TNS -124 ps. Scan enable only changes during shift at 5 ns,
which the ``shift`` mode times, so the flow mode now gives ``scan_en`` a
multicycle setup from its port while keeping the hold check for repair.

==========================  ===========  ==========
Figure                      LANES = 8    LANES = 2
==========================  ===========  ==========
Logic cells                 133,945      69,800
Placed WNS, flow mode       -311.9 ps    -1.6 ps
Placed WNS, ``func`` mode   -18.5 ps     -1.6 ps
Placed TNS, ``func`` mode   -124 ps      -1.6 ps
==========================  ===========  ==========

The one remaining path runs from the table index register through the
table read-back multiplexer of ``pdl_registers``. Placed timing is well within
the 5% of the period (47 ps) that the trial allows, so the RTL needs no change
for timing before the clock tree.

Not checked here: hold (the flow mode's multicycle hold edge on ``aclk``
endpoints was wrong in this run and is being corrected), routing congestion
beyond the placer's overflow of 0.63 at its last iteration, and the scan
chains, which are stitched after placement.
