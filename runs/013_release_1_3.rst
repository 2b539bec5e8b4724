Run 013: one reading of the SRAM clock lead, release 1.3
========================================================

Release 1.2 signed off in every sign-off check, but its own ``clock-tree``
check failed by 0.8 ps on one SRAM clock lead, so ``make signoff`` exited
non-zero. For run 013 we made the flow read the lead as the check does,
corrected it before leakage recovery, and measured where the clk tree's
insertion delay and the hold buffers come from. The release run is one
``make signoff`` from a fresh clone of commit 5414b80 with a fresh
``build/`` link at 8 threads, uninterrupted. It reproduced run 012 stage by
stage up to the routed database (the same balance lines and the same router
markers in every iteration), and differs from it from the repair stage on.

1. One reading of the SRAM clock lead
-------------------------------------

Release 1.2 missed the SRAM clock lead by 0.8 ps because the repair stage
and the own ``clock-tree`` check read the lead two ways. The check takes
the latest rising arrival (``arrival_max_rise``, late derate included) at
every register clock pin and at the SRAM pin. The repair stage took the
registers' mean from sign-off's ``mean_clock_arrival``, which is the
midpoint of the early and late arrival, and the SRAM pin's late arrival.
On run 012 the repair logged every lead 38.5 ps (within 0.1 ps) under the
check's reading of the final database (run 012's record quoted 98.1 ps for
the repair's reading; its repair log, below, gives 92.3 ps):

.. code-block:: text

   repair, run 012      [INFO FLW-0732] u_atten_y_even/u_macro clocked 92.3 ps ahead of the registers' mean at slow, 0 buffers added
   check, final         FAIL u_atten_y_even/u_macro/clk clocked 130.8 ps ahead of the clk registers' mean, 0 to 130

The new repair stage, run on a copy of run 012's routed database and
reading the lead as the check does, gave in the same session:

.. code-block:: text

   [INFO FLW-0732] u_atten_y_even/u_macro clocked 122.1 ps ahead of the registers' mean at slow, 1 buffers added

So 29.8 ps of the 38.5 ps are the definition, 1.6 ps the repair's own
changes after the reading and their extraction (123.7 ps on the repaired
database), and 7.1 ps the leakage recovery, whose Vt swaps on 1,155 early
clock leaves delay their registers and move the mean.

``scripts/clock_sinks.tcl`` now holds the sink set, the registers' late
mean and the leads, and the check, the repair and the recovery all source
it. The check reads run 012's final database exactly as before (130.8 ps
on ``u_atten_y_even``, skew 47.2 ps at SS and 34.8 ps at FF), so the
definition of the limit did not move. The repair stage brings any lead
over 105 ps back towards 90 ps with BUFx4 ahead of the branch's pin
buffer, which leaves room for the 8.7 ps that follow. The recovery reads
leads and skew after its clock-leaf round and puts the leaves back if a
lead passes 125 ps or the skew 55 ps. The tree stage still places the SRAM
taps at sign-off's midpoint mean less 130 ps, on the placement estimate:
changing that line would have changed the tree and the route that this
release reproduces, and the repair corrects the leads on extraction
anyway.

We tried the recovery's fallback on run 012's repaired database, where the
leaves push one lead to 130.8 ps. It put the leaves back (skew 47.2 to
54.6 ps, leads 87.9 to 123.6 ps), but hold at FF then ended at -1.7 ps and
the stage stopped (FLW-0762): the leaf swaps had been holding some scan
paths. The fallback therefore protects the lead but can cost hold, and it
did not run in this release, where the leads stayed under 125 ps.

2. Where the clk insertion delay comes from
-------------------------------------------

``scripts/clock_delay_parts.tcl`` splits the late clock arrival of every
clk register group (registers that share a clock driver, 1,219 groups)
along its path from the ``clk`` port, and assigns each skew buffer to the
stage whose database first holds it. On run 012's final database with its
SPEF, at SS:

==============================================  ======  =====
Part of the mean arrival                        ps      Share
==============================================  ======  =====
Port, driving cell and root wire                37.9    8.1%
Tree builder's buffers                          235.4   50.5%
Tree builder's delay buffers (``delaybuf_*``)   62.4    13.4%
Skew buffers of the tree stage (695)            36.3    7.8%
Skew buffers of the balance (1,104)             33.8    7.2%
Skew buffers of the repair (602)                10.7    2.3%
Clock gates                                     18.8    4.0%
Wires                                           31.0    6.6%
Total (minimum 444.4, maximum 491.6)            466.4
==============================================  ======  =====

So 143 ps of the mean (31%) exists only for balance. Every group carries
at least one skew buffer, and 1,050 groups (8,184 registers) carry buffers
from more than one stage. The groups with the most added delay are all
leaves of lane 0's gated tree in the west lane region (x 34 to 60 um,
5 to 11 registers each). Each carries 143 ps of skew buffers: three BUFx2
ahead of the lane gate from the tree stage (58.0 ps), two more from the
balance (42.4 ps) and two ahead of each leaf from the repair (about 43 ps).
The 57 groups at or after the 95th percentile (479.9 ps) carry 93.4 ps of
skew buffers, of which only 62.8 ps sits ahead of their own drivers, so a
trim can bring them no lower than about 419 ps.

The variant that run 012's record proposed was built and judged at global
routing from run 012's placement (cts and grt stages at 4 threads, ``runs/013/single_balance.patch``): the
tree stage without skew buffers, then one balance on global routes aimed
at the latest group that cannot be trimmed. Measured the same way on both
``5_1_grt.odb`` with global-route parasitics (``scripts/clock_tree.tcl``
with ``PARASITICS=global_routing``):

===================================  ===================  ===================
Figure (global routes)               Run 012              One balance
===================================  ===================  ===================
clk skew, SS / FF                    30.5 / 24.3 ps       30.1 / 20.3 ps
Insertion delay, SS mean             475.9 ps             473.2 ps
SRAM leads, SS                       97.4 to 127.4 ps     109.3 to 156.3 ps
Clock buffers / skew buffers         3,564 / 1,799        4,256 / 2,491
Clock nets' capacitance              15.31 pF             15.84 pF
Clock power, TT, default activity    11.41 mW             11.94 mW
Hold buffers, tree + global route    4,358                4,500
Worst setup SS / hold FF             +30.3 / +3.3 ps      +20.3 / +9.2 ps
===================================  ===================  ===================

The skew met the 34 ps that a detailed route needs (60 ps less run 012's
26 ps from global routes to extraction), but the tree was not better. The
latest groups are the same tree-builder branches in both, so every other
group is still delayed to within 30 ps of them. Without the tree stage's
buffers ahead of the gates the balance had to delay the ungated tree leaf
by leaf, which took 692 more skew buffers. The SRAM taps, aimed at a mean
that started 33 ps lower, ended up to 156 ps ahead. The variant was not
routed, and release 1.3 keeps run 012's tree. What limits the tree is the
builder's own delay buffers and the 20 ps step at the leaves. A useful
single balance would place delay as high in the tree as possible (ahead
of any tree buffer whose leaves are all early, not only ahead of gates)
and aim the SRAM taps at the balanced mean. Neither was tried.

3. Hold buffers by cause
------------------------

``scripts/hold_buffer_causes.tcl`` traces each hold buffer (named
``holdN``, every one HB4xp67) to the paths through it
(``find_timing_paths -through``, mode ``shift`` so that shift paths are
timed, FF only) and counts it once, by its worst path. On run 012's final
database with its SPEF:

===============================  ==========  ============  ======  =====
Class                            Tree stage  Global route  Repair  Total
===============================  ==========  ============  ======  =====
Scan shift                       3,737       414           45      4,196
Functional register to register  43          65            31      139
Ports (inputs)                   79          20            10      109
SRAM inputs                      0           0             0       0
Total                            3,859       499           86      4,444
===============================  ==========  ============  ======  =====

==========  ==========  =========  =======  ========  ========
Class       Below -20   -20 to 0   0 to 20  20 to 40  Above 40
==========  ==========  =========  =======  ========  ========
Scan        22          1,985      2,165    24        0
Functional  0           30         109      0         0
Ports       0           27         82       0         0
==========  ==========  =========  =======  ========  ========

Clock arrival of capture less launch at FF, in ps.

Skew does not cause the scan buffers: 4,150 of the 4,196 scan paths see
launch and capture within 20 ps of each other. A scan link is QN wired to
the next SI (38.3 ps on average without its buffer), and the hold check
sets against it the 33 ps window of the 5% early and late derates, 8 ps of
uncertainty and the 5.2 ps hold time, less the common-path pessimism that
the two clock paths share. That removal is 22.9 ps within one gate, 16.2 ps
between gates and nothing between the gated and ungated trees. The chains
are ordered by position, so 3,960 of the 10,056 links cross gates, and 98%
of those carry a buffer, against none of the 3,685 links within one leaf.

The cause is the stitch order, and the cure is to stitch the chains again
after the tree within gate groups, which needs a new route. It was not
done in this release (see below), so the hold buffers stand as in run 012.

4. Padding beside the SRAM columns
----------------------------------

Padding of one site on each side was applied only to cells in the strips
beside the SRAM columns and in the pin channel south of them (11,470
cells, ``runs/013/region_padding.patch``), from run 012's global
placement. The same rerun with no padding
reproduced run 012's placement report exactly.

===========================================  ===============  ===============
Figure                                       Run 012          Padded regions
===========================================  ===============  ===============
Setup / hold after placement                 +65.9 / -0.1 ps  +65.9 / +0.6 ps
Wire length (HPWL) after legalization        387,631 um       388,503 um
Cells touching a neighbour, channel/strips   64.2% / 62.5%    1.1% / 0.1%
M2 / M3 demand, pin channel                  63.7% / 50.7%    64.0% / 50.7%
M2 / M3 demand, strips                       34.4% / 45.6%    35.1% / 45.6%
Overflow                                     0                0
===========================================  ===============  ===============

Global-route demand of the placed design without a clock tree, in percent
of each region's tracks before reserves.

Padding in those regions cost nothing at placement or global routing. It
was not kept, because the router's first iteration, which the comparison
must be made on, could not run beside this release's detailed route (both
need more than 30 GB of the 47 GB). The padding also lasts only for the
placement session, while the later stages legalize without it and added
1,761 cells to these regions in run 012.

5. Release run
--------------

``make signoff`` ran from 14:54 to 19:09 UTC (4 h 14 min 39 s, at most
33.0 GB resident) and exited 0. Synthesis, floorplan, placement, the tree,
the balance and global routing took 40 minutes, the detailed route 2 h 13
min (peak 32.2 GB), the repair stage 36 minutes with two routing attempts
(the first stopped on DRT-1231 at
``u_degamma/g_channel[1].g_knot[28].value[8]$_DFF_P_/D``, as in run 012),
and the recovery, final database, GDS and views 20 minutes. Every own check
passed, and the sign-off run inside make ended in SIGNOFF PASS with 28
checks, ``record`` included (the figures lie within 2% of run 012's).

The repair stage read the leads as the check does and put one BUFx4 ahead
of five SRAM branches:

.. code-block:: text

   [INFO FLW-0732] u_atten_y_even/u_macro clocked 122.1 ps ahead of the registers' mean at slow, 1 buffers added
   [INFO FLW-0733] u_atten_y_even/u_macro/clk clocked 97.5 ps ahead of the clk registers' mean at slow after the buffers

The recovery's leaf round kept 1,156 of 1,216 leaves and moved the leads by
7 ps, as in run 012, and the fallback did not act:

.. code-block:: text

   after the leaves: clk skew 47.2 ps at SS, SRAM leads u_atten_x_even 94.1, u_atten_x_odd 91.8, u_atten_y_even 105.1, u_atten_y_odd 101.8, u_power_even 101.2, u_power_odd 95.1 ps

Own ``clock-tree`` check on the final database (ps):

=====================  ===============  ===============
Figure                 Run 012          Run 013
=====================  ===============  ===============
clk skew, SS / FF      47.2 / 34.8      47.2 / 34.8
clk insertion, SS      444.4 to 491.6   444.4 to 491.6
aclk skew, SS / FF     11.3 / 9.8       11.3 / 9.8
aclk less clk mean     -7.4 / -1.4      -7.4 / -1.4
u_atten_x_even, SS/FF  123.4 / 73.0     94.1 / 55.6
u_atten_x_odd          118.8 / 69.9     91.8 / 54.0
u_atten_y_even         130.8 / 77.6     105.1 / 62.7
u_atten_y_odd          128.4 / 76.1     101.8 / 60.7
u_power_even           127.8 / 73.4     101.2 / 58.2
u_power_odd            95.1 / 49.3      95.1 / 49.3
=====================  ===============  ===============

SRAM leads are the registers' mean less the pin's arrival, SS / FF. On
the repaired database before recovery they were 84.6 to 97.9 ps at SS.

The tree and its cost (``scripts/clock_power.tcl`` on the final SPEF, TT;
hold buffers from ``scripts/hold_buffer_causes.tcl``):

======================================  ===============  ===============
Figure                                  Run 012          Run 013
======================================  ===============  ===============
Clock gates                             252              252
Clock buffers                           4,165            4,170
of which balance buffers                2,401            2,406
Clock nets' capacitance                 14.20 pF         14.20 pF
Clock power, default activity           11.38 mW         11.39 mW
Clock power, workload                   8.54 mW          8.54 mW
Hold buffers (tree, grt, repair)        3,859/499/86     3,859/499/86
of which scan shift                     4,196            4,196
======================================  ===============  ===============

The five BUFx4 on the SRAM branches are the only new clock cells, and the
repair's hold pass again inserted 86 buffers. The hold buffers fall into
the same classes as in part 3.

Sign-off and the flow's slack (``reports/5_4_slack.txt``, one corner a
session, after extraction):

=================  ============================================
Figure             Run 013
=================  ============================================
Setup, SS          +15.0 ps (func), +921.9 ps (shift)
Setup, FF          +290.7 ps (func), +934.5 ps (shift)
Hold, SS           +15.6 ps in both modes
Hold, FF           +0.9 ps in both modes
Power, TT          60.85 mW (SRAMs 39.86 mW, clock network 8.55 mW,
                   leakage 0.81 mW); run 012 60.84 mW
IR drop            0.58% (4.1 mV)
Wire               529,300 um on M2 to M7, no router marker
Vt after recovery  1.7% SLVT, 90.3% RVT (16.2% SLVT before),
                   37,362 swaps
Logic leakage, TT  31.5 uW (182.0 uW before recovery)
Router markers     29,629 / 6,497 / 5,371 / 404 / 67 / 13 / 7 / 7 / 0
DRC, LVS           pass, pass
=================  ============================================

After the make run, ``signoff run signoff/pilchard_dpl.toml --record``
ended in SIGNOFF PASS (27 checks, ``record`` itself not applicable while
it records) and renewed ``runs/signoff.csv`` (power 60.85 mW, wire
529,300 um, cell area 11,374.2 um2), and ``--release`` ended in SIGNOFF
PASS (28 checks), with ``signoff/pending`` empty. In the clone ``lock`` had
no locked files to compare and was not applicable. ``--only lock`` in the
project's own checkout passed (3 of 3 items).

The pictures beside this record are the final database's clk arrivals at
SS (``013_clock_arrival.png``, the same as run 012's) and, in
``doc/layout.png``, its placement by unit. ``runs/013/`` holds the two
experiments as patches against commit 5414b80 and the scripts that
measured them at global routing and placement (``clock_power_grt.tcl``,
``grt_slack.tcl``, ``grt_regions.tcl``, ``region_cells.tcl``,
``place_tail.tcl``).

6. What was not done
--------------------

- The tree is run 012's. The single balance did not beat it at global
  routing (part 2), so release 1.3 has as many clock buffers (4,170) and
  as much clock power on the workload (8.54 mW) as release 1.2. The goal of
  fewer buffers and less clock power is not reached.
- The scan chains were not stitched again within gate groups, so the 4,196
  scan hold buffers stand. That needs the tree stage onward and a new
  route, which did not fit beside the release run.
- Padding by region was measured at placement and global routing only. The
  router's first iteration, on which it must be judged, was not run.
- The tree stage still aims the SRAM taps with sign-off's midpoint mean
  (``flow/cts.tcl``), so the four stages do not yet share one definition.
  The repair and the recovery do, with the check.
- The recovery's fallback for a lead over 125 ps left hold at -1.7 ps at FF
  when tried on run 012's repaired database, and would stop the flow there.
- The comment in ``flow/eco.tcl`` gives the definition's share as "about
  5% of the insertion delay"; the measured share is 29.8 ps (6.4%).
