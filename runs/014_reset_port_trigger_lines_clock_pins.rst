Run 014: reset at the AXI port, trigger lines past 2047, clock pins alike
=========================================================================

Run 014 is the layout of three changes that reach the RTL, the constraints
and the flow: the AXI port now drops its readies and response valids as a
reset is asserted, the solve and deadline lines are found past line 2047,
and the two clock ports present the same load, so that the clock balance
holds for edges aligned at the block's pins. The layout was built once, at
8 threads, in one build folder with the flow inputs of commit afa5637.
Two earlier starts of the same build stopped and were mended before the
route (section 4).

1. Reset at the AXI port
------------------------

The testbench's AXI monitor now checks the readies from the first aclk edge
after either reset falls, checks ``BVALID`` and ``RVALID`` from the first
aclk edge after ``aresetn`` falls, and never allows a response with nothing
outstanding. ``+test=resets`` gains resets whose edges fall between clk
edges, among them 64 ``aresetn`` pulses of one to four clk cycles at zero to
seven clk cycles after a read's and a write's handshake. On the old RTL the
monitor failed at the first clk reset of ``+test=resets`` and
``+test=seed``:

.. code-block:: text

   BENCH FAIL AXI ready high while a reset is asserted (AWREADY 1 WREADY 1 ARREADY 1, aclk edge 1 after rst_n fell)
   read data with no read outstanding (aclk edge 2 after aresetn rose), in case: aresetn pulse 1 clk wide, falling 4 clk after a read handshake

Every unit took its reset from a plain register behind its synchronizer, so
an assertion reached the port only at the next aclk edge, and
``port_enable`` sampled the clk-side copy one edge later still. The readies
are now gated by the last stages of the synchronizers, which are set as the
reset falls: ``aresetn``'s and a new synchronizer of ``rst_n`` in the aclk
domain. ``BVALID`` and ``RVALID`` are gated by ``aresetn``'s. The units keep
their registered copies, so the crossings into the access engine and the
core stay synchronous. The first run of the old bench on the new RTL failed
in ``+test=resets``, because the bench's master sampled ``ARREADY`` at the
clk edge where it also dropped ``rst_n``. The master now samples a quarter
cycle after that edge.

2. Solve and deadline lines past line 2047
------------------------------------------

The line ``y`` saturates at 2047, and the two triggers compared it with
``HEIGHT + SOLVE_LINE - 1`` and ``HEIGHT + DEADLINE_LINE - 1``, which reach
line 2102. The reference model counted lines the same way, so the bench
could not see it. The model and the RTL now count line starts apart in 12
bits. ``+test=tall`` adds two full-height frames of the shortest legal
length, one with its deadline on line 2057 and one with its solve on line
2048. On the old RTL:

.. code-block:: text

   BENCH FAIL pix_out_data 0010083b, expected 00100422 (frame 2 x 1 y 0, input 0010783b, enabled)
   BENCH FAIL SOLVE_BUSY 0 in frame 1 line 2048, expected 1

Mutant 106 (``~s1_frame_start`` in ``line_steps`` stuck at 0) survives in
sign-off. The count is forced to 0 at a frame start and neither target can
be 0, so the term has no effect and no test can kill it.

3. The clock ports' driving cell
--------------------------------

The constraints give every input, ``clk`` and ``aclk`` included, a
``BUFx2_ASAP7_75t_R`` driving cell, as the limits require. With each port
on its tree's root, that cell delayed clk's far larger root about 25 ps more
than aclk's at SS, and the tree stage and the repair balanced aclk against
that. The tree stage now hangs each port on one BUFx12 at its pin, and the
trees, the aclk delay buffers and every later balance hang on that buffer.
The own ``clock-tree`` check now also takes each port's delay to its load
off its mean and judges the gap for edges aligned at the pins. On a bad
input (``tests/cases/clock_tree_bad_balance.tcl``, built from this run's
tree database) it passes the gap with the drivers and fails the one from
the pins:

.. code-block:: text

   PASS aclk mean insertion delay -9.5 ps from clk's, at most 30 apart
   clk port to its 1 load(s): 86.7 ps
   aclk port to its 1 load(s): 6.2 ps
   FAIL aclk mean +71.0 ps from clk's with edges aligned at the pins, at most 30 apart

With the port buffers, the clock-tree check read both ports 5.4 ps from
their driver at SS and 2.8 ps at FF on the final database, so the gap is
the same with the drivers and from the pins.

4. Layout
---------

The first start stopped in the tree stage: the aclk delay buffers were
hung on the port buffer's output net, whose terminals now include the
buffer's own output, and the loop moved that output onto the new net too.
The gap stayed at 243.6 ps after 277 buffers. The root's loads are now its
input terminals only (``clock_root_loads``). The second start stopped in
the clock balance with GRT-0116 in one of its twelve incremental estimates,
after the second round took skew buffers off. A copy of the stage with
congestion allowed in the estimates showed the later rounds clearing it:

.. code-block:: text

   [INFO FLW-0531] round 1: 4 skew buffers taken off late gate groups, 0 added to early ones
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [INFO FLW-0531] round 1: 29 skew buffers taken off late leaf groups, 49 added to early ones

The estimates now allow congestion, and the incremental route that ends
the balance, and both of the repair stage's, allow none; they passed. The
detailed router needed ten iterations (29,063, 6,144, 4,692, 394, 89, 35,
28, 28, 3 and 0 markers, 2 h 37 min, 31.9 GB peak); the last 28 sat in a
dense patch of the solver's gated clock buffers near (116, 37) um, away
from the new cells. The repair's routing stopped twice on DRT-1231 (scan
enable pins of two flops that it never touched) and passed at the third
attempt.

=======================================  ===================  ===================
Figure                                   Run 013 (1.3)        Run 014
=======================================  ===================  ===================
Setup SS, after recovery (before)        +15.0 (+17.0) ps     +15.0 (+9.4) ps
Hold FF, both modes                      +0.9 ps              +2.2 ps
clk skew SS / FF                         47.2 / 34.8 ps       35.7 / 25.9 ps
aclk mean from clk's, SS, with drivers   -7.4 ps              -10.4 ps
aclk mean from clk's, SS, from the pins  not measured         -10.4 ps
Clock port driver delay clk / aclk, SS   not measured         5.4 / 5.4 ps
SRAM leads SS                            91.8 to 105.1 ps     81.0 to 105.6 ps
Clock buffers (balance)                  4,170 (2,406)        3,823 (2,074)
Clock power, TT, workload                8.55 mW              7.70 mW
Hold buffers                             4,444                4,419
Power, TT, workload                      60.85 mW             59.97 mW
Wire length                              529,300 um           534,350 um
SLVT / RVT after recovery                1.7% / 90.3%         1.3% / 90.6%
Logic leakage TT, after (before)         31.5 (182.0) uW      30.6 (187.4) uW
Static IR drop, worst rail               0.58%                0.58%
Logic cells (sign-off size)              70,258               70,128
=======================================  ===================  ===================

Sign-off with ``--record`` on the final database ended in SIGNOFF PASS (27
checks; lock, rebuilt, frozen, antenna, levels, faults and record not
applicable) and renewed ``runs/signoff.csv``, whose exception count moved
from 16 to 24 endpoints with the third synchronizer. Every own check
passed. Gate-level simulation ran all twelve runs on both netlists from
four starts each.

Not done: the layout was built in one build folder with two restarts from
the stage that changed, not from a fresh clone in one go. The clock power
before the change comes from run 013's record, not from a new measurement.
