Run 012: clock balance on global routes, release 1.2
===================================================

Release 1.1 signed off with its clk tree 137.3 ps wide at SS after routing,
where the tree stage had balanced it within 38 ps on the placement estimate.
For run 012 we first measured where that estimate and the routed tree part,
then balanced the tree a second time on global-route parasitics, split the
wide clock gates by region, took placement padding out, and rebuilt the
frozen RTL from synthesis with a fresh ``build/`` link at 8 threads.

1. Estimate against route
-------------------------

``scripts/clock_stages.tcl`` times every stage of the clk and aclk trees (from
a driver's clock input to its latest load, SS) on one kind of parasitics, and
``scripts/clock_stages.py`` compares the results. We ran it on run 011's
databases three ways: the placement estimate that the tree stage balances on
(``flow/load.tcl``: every clock wire at M5's 19.3 ohm/um and 0.172 fF/um, no
vias), ``estimate_parasitics -global_routing`` on the global-route database,
and the extracted SPEF of the routed database. The netlist is the same in all
three.

================  ========  ========  ========  ========
Parasitics        Minimum   Mean      Maximum   Spread
================  ========  ========  ========  ========
Placement         450.6     463.4     488.5     37.8
Global routes     474.0     496.1     601.6     127.7
Extracted         418.3     450.9     560.4     142.1
================  ========  ========  ========  ========

clk register arrivals at SS in ps (run 011, 9,678 registers, SRAM clock pins
apart).

For most stages the three agree. Over the 1,358 leaf nets the extracted stage
delay differs from the placement estimate by at most 1.7 ps for 95% of them,
and over the 1,512 upper nets by at most 2.5 ps. Leaf nets were routed 86% on
M2 and M3 (twice M5's resistance) with 26 vias each, but they are short (12 um
of box on average), so the wire's resistance hardly counts. The estimate fails
on a few long upper nets. Those were routed at 1.3 to 2.1 times the half
perimeter of their pins, round the SRAM columns and through the pin channel,
on M4 to M6 with 33 to 75 vias, and a slow stage also slows the next through
its slew. The 20 stages that differ most:

==============================================  =====  =====  ======  ======  =====  =====  ====  ===================
Net (driver BUFx12 or BUFx8)                    Loads  Place  Global  Routed  Box    Wire   Vias  Routed layers
==============================================  =====  =====  ======  ======  =====  =====  ====  ===================
``clknet_3_2_0_u_accumulator/datapath_clk``     7      47.6   99.6    91.8    60     126    75    M4 33, M5 54, M6 11
``clknet_1_0_0_u_accumulator/datapath_clk``     4      47.6   85.4    79.8    85     157    43    M4 31, M5 49, M6 17
``delaynet_10_clk``                             4      44.5   71.9    66.4    108    160    43    M4 46, M5 35, M6 17
``clknet_1_1_0_u_accumulator/datapath_clk``     5      49.7   77.7    68.4    124    199    55    M5 51, M6 39
``clknet_3_0_0_u_accumulator/datapath_clk``     11     56.4   72.9    74.7    79     108    69    M4 38, M5 60
``clknet_3_3_0_u_accumulator/datapath_clk``     6      42.0   59.5    57.5    36     44     33    M4 51, M5 46
``clknet_leaf_43_u_accumulator/datapath_clk``   3      31.5   48.4    46.1    2      2      10    M2 78, M3 22
``clknet_leaf_19_clk``                          2      38.4   46.6    49.1    43     65     13    M5 40, M6 59
``u_atten_y_odd/clock_branch``                  1      36.8   49.1    47.3    20     21     10    M5 93
``clknet_3_5_0_u_accumulator/datapath_clk``     9      44.9   57.7    55.3    41     43     46    M5 89
``u_atten_x_odd/clock_branch``                  1      47.8   57.9    57.4    63     63     12    M7 99
``clknet_3_6_0_u_solver/..power_clk``           2      38.7   50.1    48.1    35     65     20    M4 42, M5 57
``clknet_5_6_0_clk_regs``                       8      51.2   54.8    60.4    97     108    44    M4 20, M5 78
``clknet_3_1_0_u_registers/shadow_clk``         3      52.2   62.7    60.5    76     101    20    M5 25, M6 65
``delaynet_11_clk``                             2      37.7   45.8    45.7    56     86     21    M6 32, M7 44
``clknet_3_1_0_u_accumulator/datapath_clk``     9      42.4   50.4    50.2    47     57     47    M4 33, M5 65
``clknet_4_12__leaf_u_solver/..power_clk``      5      31.4   39.4    38.9    26     29     30    M2 45, M3 55
``clknet_leaf_50_u_accumulator/datapath_clk``   9      33.9   41.6    41.2    6      9      28    M2 42, M3 58
``clknet_4_13__leaf_u_solver/..power_clk``      6      28.5   35.6    35.4    4      4      17    M2 73, M3 27
``clknet_leaf_49_u_accumulator/datapath_clk``   10     35.3   42.9    42.1    12     13     28    M2 20, M3 80
==============================================  =====  =====  ======  ======  =====  =====  ====  ===================

Stage delays in ps at SS, box is half the perimeter round the net's pins and
wire the routed length in um, layers in percent of the routed length.

Per unit (mean arrival at SS in ps, and the spread inside the unit):

===============  =========  =====  ======  ======  ================
Unit             Registers  Place  Global  Routed  Spread P / G / R
===============  =========  =====  ======  ======  ================
u_accumulator    628        463.9  524.7   488.9   23 / 124 / 138
u_solver         3,414      465.3  501.5   454.1   24 / 66 / 68
u_registers      436        464.2  497.0   455.6   35 / 55 / 54
u_degamma        1,737      459.9  490.2   454.0   25 / 30 / 48
u_regamma        1,608      463.3  491.0   443.1   25 / 43 / 50
u_gain           642        463.2  485.6   431.8   18 / 23 / 42
u_apply          411        461.2  483.9   434.0   19 / 24 / 39
u_frame_timing   543        463.6  487.1   437.9   19 / 22 / 38
u_current        162        465.2  491.5   435.8   19 / 19 / 22
u_dither         94         462.1  488.5   442.5   13 / 19 / 35
===============  =========  =====  ======  ======  ================

The global-route parasitics follow the guides' layers and detours, and they
found the accumulator's slow stages within 2 to 8 ps of extraction (13.2 ps at
most over all stages, 4.2 ps for 95% of them). They read every arrival about
45 ps late, which is common to all groups and does not count in skew, but the
units' means still differ from extraction by up to 19 ps relative to each
other, and the spread inside a unit grew by up to 19 ps after extraction. In
all, the spread on global routes was 14 ps short of the extracted one.

We concluded that the balance can rest on global-route parasitics of the
routes that the detailed router will follow, with about 15 ps of margin for
extraction, and that the placement estimate is good for leaf nets and short
upper nets only. The whole route of clock wire (35,994 um) lay 51% on M2 and
M3, so one M5 figure for every clock wire was not the cause in itself. The
cause was the length of the few upper nets that cross the SRAM columns.
