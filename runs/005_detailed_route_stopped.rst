Run 005: detailed routing of run 004, stopped
=============================================

Detailed routing of run 004's global-routed database (6 threads, fill and
decap placed first) did not converge fast enough to finish in the time left,
so it was stopped during its fourth iteration. No routed database was written.

=========  ==================  =========
Iteration  Violations at end   Wall time
=========  ==================  =========
0          33,658              36 min
1          8,063               46 min
2          7,084               37 min
=========  ==================  =========

The counts are the router's own (``DRT-0199`` and its per-iteration totals);
memory peaked at 31.5 GB. After iteration 2 the violations sat on M2 and M3,
which carry most of the pin access and 53% of the wire::

   Viol/Layer          M1     M2     V2     M3     V3     M4
   EOL                  0    422      0    138      0    107
   Metal Spacing       30    156      0   1517      0    183
   Short                0    424     21    389      8    285
   eolKeepOut           0   1806      0    471      0    634

Two choices of run 004 likely feed this. The global route reserve was lowered
from 25% to 15% to clear a single-track overflow at the south edge of the SRAM
cluster, so the global router packed M2 and M3 closer to their capacity than
the detailed router can meet with ASAP7's end-of-line rules. Decap and filler
cells were placed before routing, which removes the free M1 and M2 around
pins. The next run keeps the 25% reserve on M2 and M3 and clears the cluster's
south edge instead (a soft placement blockage along it, or a lower placement
density there), and looks at the violation map before deciding on the fill
order.

Nothing after global routing is measured for the frozen RTL: no GDS, views,
sign-off timing with extracted parasitics, power, IR, DRC or LVS.
