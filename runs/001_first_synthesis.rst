Run 001: first synthesis at full size, LANES = 8
================================================

The whole RTL was synthesized once at full size with the solver at its
initial ``LANES = 8``, to count cells before choosing the lane count. Yosys
ran hierarchically with ``-noabc``, no adder map, and RVT, LVT and SLVT at the
slow corner. Synthesis took 4 min 48 s on one core (``1_2_yosys.log``).

The count below is sign-off's ``logic_cells`` way of counting: every cell of
the netlist except buffers and ties. We took it from ``1_2_yosys.v``.

==================================  ===============  ================
Part                                Cells            Area (um2)
==================================  ===============  ================
Whole design, LANES = 8             142,627          18,400 of cells
Buffers and ties                    8,682
Logic cells, LANES = 8              133,945
One ``pdl_solver_lane``             10,961           1,430
Degamma and regamma                 9,421 and 9,741
Registers                           5,144
Gain                                5,624
Apply                               4,944
Current                             4,497
Solver without lanes                6,896
==================================  ===============  ================

One lane is about three times the plan's 3,500 cells. The update law has
seven multiplies per tile (two for the tolerance interpolation, ``a * e``,
``p1 * tau``, the relax term, the bound and ``a' * C20``), each pipelined, and
they make up most of the lane.

The plan's rule picks the lane count whose synthesized netlist lies nearest
50,000 logic cells. Removing six or four lanes gives about 72,000 logic cells
at ``LANES = 2`` and 93,000 at ``LANES = 4``, so the rule picks
``LANES = 2``. A full-size solve then takes 32 passes of 696 cycles plus about
40 cycles between passes, about 23,600 cycles, well inside the 51,200 cycles
of the free lines. None of the three values reaches 50,000, so the planned size
is corrected to about 72,000 logic cells, and the outline and lane regions are
derived from the ``LANES = 2`` netlist.

What this run did not check: timing (the placement that followed this netlist
was used only to read path shapes), and the per-lane count after the flow's
buffering.
