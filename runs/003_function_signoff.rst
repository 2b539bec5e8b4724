Run 003: the function checks through sign-off
=============================================

The testbench's twelve runs were first run through sign-off on the whole RTL.
Ten passed. Two failures pointed at the RTL and were read from the traces.

``+test=modes`` found that an enable commit did not wait for a debug write that
AXI had accepted two cycles before the frame start but that the ``clk`` side
had not started. The block enabled and the write got SLVERR::

   BENCH FAIL debug write accepted at 85909, across the frame start at 85911
   that enables: response 2

The AXI slave now reports an accepted debug-window access as pending until its
response is out, and the enable commit waits for it. ``+test=debug_solve``
hung on a read handshake that the device never saw: the sequences changed
``RREADY`` between edges and Verilator did not settle the device's
combinational logic before the next ``aclk`` edge (``RVALID`` fell, but the
read was never counted). The testbench now drives every AXI input through a
register on ``clk``.

With the bench passing, the mutant check failed before drawing any mutant,
because seven runs failed on the RTL as the check's Yosys reading saw it::

   error run: with no mutant on, run test=solve_full of pilchard_dpl_tb does
   not pass on the RTL as Yosys reads it: BENCH FAIL read of 0044: 00008000 ...

A build of that netlist with named signals showed that lane 1 of a debug write
never reached the captured word: the variable part-select write
``dbg_wdata[32 * sram_lane +: 32]`` was lost for lanes above 0. Gate-level
runs of the synthesized netlist passed the same runs, so the fault lay in the
reading, not in the design. The lanes are now written through constant
part-selects, with the same function.

=============  ==========  ==========
Check          Before      After
=============  ==========  ==========
bench          10 of 12    12 of 12
coverage       PASS        PASS
mutants        ERROR       PASS
=============  ==========  ==========

The mutant check left three survivors within its bars: a low bit of one
channel's current product stuck at 0, one bit of the contrast-sensitivity
mux stuck at 1, and the accumulator's last-line flag of a finished segment
stuck at 1. None was given a better test yet. The bench takes 21 to 64 s of
wall time in sign-off depending on the machine's load.

A later run programmed odd current weights in every test (``0x00375B29``
instead of the default ``0x00404040``, whose low product bits are always
zero). The current-product survivor was then caught, and two survivors remain:
a low bit of one contrast-sensitivity knot in the lane's interpolation, and the
accumulator's last-line flag stuck at 1.
