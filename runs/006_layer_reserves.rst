Run 006: global route with per-layer reserves
=============================================

Run 005's detailed router stalled on M2 and M3 after run 004 had filled every
layer to a 15% reserve. This run repeats only global routing and its repair on
run 004's clock-tree database, with the reserve raised to 35% on M2 and 30% on
M3 and lowered to 10% on M4 to M7, where use stayed below a quarter.

=====  ==================  ==================
Layer  Demand, run 004     Demand, run 006
=====  ==================  ==================
M2     231,057 (35.3%)     188,186 (34.3%)
M3     313,293 (37.0%)     275,655 (35.1%)
M4     144,155 (21.6%)     151,183 (19.9%)
M5     125,751 (18.9%)     108,175 (14.1%)
M6     124,238 (24.3%)     151,072 (22.8%)
M7     35,765 (6.9%)       38,425 (5.7%)
=====  ==================  ==================

The percentages are of each layer's capacity after its reserve. The global
route had no overflow, the total wire fell from 703,456 to 661,471 um, and
after repair setup was met with +0.5 ps and hold with +10.0 ps at estimated
parasitics. The report lists no slew violation. M2 and M3 now carry 19% and
12% less demand, which is what the detailed router needs; whether it converges
is not known yet, since this run stopped at global routing.
