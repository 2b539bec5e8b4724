Pilchard-DPL integration notes
==============================

Pilchard-DPL sits on the main panel's pixel stream. It takes one 30-bit RGB
pixel per ``clk`` cycle with no back-pressure and returns it exactly 16 cycles
later, whether it is limiting or in bypass, with data enable and the two start
signals delayed to match. Software sets it up over a 32-bit AXI4-Lite slave on
``aclk``, and the block raises one level interrupt. These notes cover what the chip around the
block must provide. The behaviour is given in the Pilchard-DPL specification,
and the ports and registers in the Pilchard-DPL interface.

Display pipe
------------

The block has no timing generator of its own. It counts the pixel position
from the two start signals and finds the active window from the size
registers, so the stream must follow these rules.

==========================  ==============================================================
Item                        Rule
==========================  ==============================================================
``pix_in_line_start``       On pixel 0 of every line of the frame, vertical blank included
``pix_in_frame_start``      With the line start on pixel 0 of active line 0, which is the
                            first active pixel of the frame
``pix_in_de``               High on the pixels of the active window and low elsewhere
Line length                 At least ``ACTIVE_WIDTH`` + 32 cycles from line start to line
                            start (horizontal blank of 32 cycles or more)
Frame length                At least ``ACTIVE_HEIGHT`` + ``DEADLINE_LINE`` lines, so the
                            deadline line comes before the next frame start
==========================  ==============================================================

The panel timing of 3200 x 2000 total for 2960 x 1848 active leaves 240 cycles
of horizontal blank and 152 lines of vertical blank, so both limits hold with a
wide margin.

The line starts in vertical blank matter because the solve is started and
stopped by counting them after the last active line. A pipe that stops its
line starts in blank would never start a solve, and the limiter would stay at
unity gain. A pipe that marks the frame start at vertical sync would shift the
window against the picture by the sync and back porch lines. This rule must be
confirmed with the display pipe. The block has no offset registers, so a pipe
with a different convention needs them added (horizontal and vertical offset
of the active window) or a small converter in front of the block.

The solve runs from ``SOLVE_LINE`` to ``DEADLINE_LINE`` line starts after the
last active line, and both must fall inside the part of vertical blank that
the panel's sensing leaves free. The reset values (1 and 17) give the 16 lines
directly after the last active line, which is 51,200 cycles. Where the panel
senses in those lines, software moves both registers to its free lines.

A stream larger than the size registers is tolerated. Only the window reaches
the SRAMs, pixels outside it take the gain of the nearest edge tile, and the
``SIZE_ERROR`` status bit is set. The output data is zero whenever
``pix_out_de`` is low, and after a ``clk`` reset the output stays blank until
the next frame start.

Clocks
------

==========  ==========  ================  =================  =================================
Port        Frequency   Period (func)     Period (shift)     Contents
==========  ==========  ================  =================  =================================
``clk``     1.056 GHz   946.9 ps          5.0 ns             Pixel path, solver, SRAMs
``aclk``    528 MHz     1,893.8 ps        5.0 ns             AXI slave, registers, interrupt
==========  ==========  ================  =================  =================================

The two clocks must be synchronous and edge-aligned, with ``aclk`` at half the
frequency of ``clk`` from the same source. Paths between them are timed as
single-cycle paths at the ``clk`` period and pass no synchronizer. Inside the
block the ``aclk`` tree is balanced to the insertion delay of the ``clk``
tree. The parent's clock tree must also balance the two clock pins of the
block, because any skew between them adds to every crossing path. The
block's constraints carry an uncertainty of 28 ps for setup and 8 ps for hold.
The block has no asynchronous clock.

Each clock port drives a single BUFx12 next to its pin, so the two pins
present the same load and a driver at the parent delays both alike. The
routed block's trees, from the clock pins to the register clock pins (own
``clock-tree`` check, run 014, commit afa5637, with the functional
constraints and the input driver on the clock ports):

=========  =========  ==================  ==================
Clock      Corner     Mean insertion      Register spread
=========  =========  ==================  ==================
``clk``    SS         431.1 ps            410.0 to 445.7 ps
``aclk``   SS         420.7 ps            416.2 to 427.2 ps
``clk``    FF         253.6 ps            242.0 to 267.9 ps
``aclk``   FF         245.4 ps            242.1 to 250.6 ps
=========  =========  ==================  ==================

The driver on each clock pin adds 5.4 ps at SS and 2.8 ps at FF to both
trees, so the ``aclk`` mean lies 10.4 ps before the ``clk`` mean at SS and
8.2 ps at FF for edges aligned at the pins. The parent must deliver the two
clock edges to the block's pins aligned; any skew between them adds to
every crossing path. The SRAM clock pins are clocked 81 to 106 ps ahead of
the ``clk`` registers' mean at SS on purpose, to give their address and
data hold.

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Both
are active low, asserted asynchronously and released synchronously through a
two-flop synchronizer in their own domain. The parent may assert either at any
time, alone or together, and release them in any order. Their paths are bounded
by ``set_max_delay`` in the block's constraints.

=============  ==========================================================================
Reset alone    Effect
=============  ==========================================================================
``rst_n``      Blanks the output until the next frame start. Aborts any solve and clears
               the attenuation-valid flag, so the gain is unity until a solve completes.
               Holds the committed values at the register defaults (bypass) until the
               next frame start, and reloads the dither seed from ``SEED_HI`` and
               ``SEED_LO``. An AXI transfer already accepted whose ``clk``-side part
               meets the reset completes with SLVERR.
``aresetn``    Returns every register to its default, which the core commits at the
               next frame start, so the mode never changes in mid-frame. A transfer in
               flight is lost.
=============  ==========================================================================

The tables and the SRAMs keep their contents through either reset. The tables
hold no defined value after power-up, so software loads them before it enables
the block. While either domain is in reset, the AXI port holds ``AWREADY``,
``WREADY`` and ``ARREADY`` low.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers of
the port's clock, so the parent's tree must allow for the insertion delay
above. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs see 5 fF. An
input budget is the delay outside the block before the edge, and an output
budget the time the parent needs after the port.

====================================  ========  ==================  ================
Ports                                 Clock     Func, max / min     Shift, max / min
====================================  ========  ==================  ================
``pix_in_*``                          ``clk``   430 / 0 ps          2.0 ns / 0
``pix_out_*``                         ``clk``   380 / 0 ps          2.0 ns / 0
AXI4-Lite, ``frame_irq``              ``aclk``  1,000 / 0 ps        2.0 ns / 0
``scan_in[7:1]``, ``scan_out[7:1]``   ``clk``   200 / 0 ps          2.0 ns / 0
``scan_in[0]``, ``scan_out[0]``       ``aclk``  200 / 0 ps          2.0 ns / 0
``scan_en``                           ``clk``   held low            2.0 ns / 0
``rst_n``, ``aresetn``                none      946.9 ps max delay  not timed for hold
====================================  ========  ==================  ================

AXI4-Lite master
----------------

The slave has 16-bit byte addresses, 32-bit data and ``WSTRB``, and no
protection signals. It takes one read and one write at a time and holds its
ready signals low until it can take the next, so a master that issues one
transfer at a time is fine. The port is timed with 1,000 ps each way on
``aclk`` at the south edge.

The master must be reset together with ``aresetn``. An ``aclk`` reset loses a
transfer in flight and leaves the port idle with ready low, so a master that
kept waiting for the response would hang. The lost transfer may or may not take
effect, and nothing of it acts once the port takes transfers again.

SLVERR is a normal answer and software must check it. It is returned for a
table write while the table's reader is busy, for a debug access or a
``SOLVE_START`` outside bypass or during a solve, and for a transfer that a
``clk`` reset cut short. An address
outside the map gets DECERR.

Software
--------

After reset the block is in bypass and passes pixels unchanged. Bring-up then
goes as follows:

1. Load the tables while still in bypass: ``DEGAMMA_R``, ``DEGAMMA_G`` and
   ``DEGAMMA_B`` (33 knots each), ``REGAMMA_R``, ``REGAMMA_G`` and
   ``REGAMMA_B`` (34 knots each) and ``CSF`` (33 knots).
2. Set ``ACTIVE_WIDTH`` and ``ACTIVE_HEIGHT`` if the window is not the full
   panel, then ``BUDGET``, the weights, ``FLOOR``, ``ERROR_BOUND``, ``RELAX``,
   ``SOLVE_LINE`` and ``DEADLINE_LINE``.
3. Write ``SEED_LO`` and then ``SEED_HI``, whose write loads the dither
   automaton.
4. Set ``IRQ_ENABLE``, then write 1 to ``CONTROL.ENABLE``. The next frame start
   commits it, and ``STATUS.BYPASS`` falls.

The first enabled frame is converted at unity gain while its power map is
measured. The solve in its vertical blank gives the attenuations of the second
frame, so the limit acts from the second enabled frame on. The enable commit
clears the attenuation-valid flag, so a result solved by software in bypass is
never applied to the video. If a debug access is in flight at the frame start,
the enable is committed one frame later.

Register values are committed at the next frame start. A budget written during
frame n is therefore solved in the vertical blank of frame n + 1 and reaches
the pixels of frame n + 2.

The tables are not shadowed. While the block is enabled they can be rewritten
only in vertical blank outside a solve. ``SOLVE_DONE`` or ``OVERRUN`` marks the
end of the solve, and a whole curve must be written before the next frame
start, or one frame is converted with a mix of old and new entries. A write at
any other time gets SLVERR and leaves the table unchanged. Going through bypass
is the other way to change a curve.

The debug windows and ``SOLVE_START`` serve bring-up and test, and work only in
bypass.

Interrupt
---------

``frame_irq`` is a level, high while any bit of ``STATUS[3:0] &
IRQ_ENABLE[3:0]`` is set. It is driven by a register on ``aclk`` and timed with
1,000 ps on the south edge, so the interrupt controller can sample it on
``aclk`` directly.

=====  ================  ===============================================================
Bit    Event             Use
=====  ================  ===============================================================
0      ``FRAME``         Every frame start, exactly once per frame
1      ``SOLVE_DONE``    The solve has completed, and tables can be written until the
                         next frame start
2      ``OVERRUN``       The solve did not finish by the deadline line. The next frame
                         uses the last completed pass, and the solve window needs to
                         be longer
3      ``SIZE_ERROR``    The stream's data-enable extent differs from the size registers
=====  ================  ===============================================================

A bit is cleared by writing 1 to it. An event that meets the clear in the same
``aclk`` cycle keeps the bit set, so no event is lost.

Scan
----

The block has full scan with 8 chains, and its scan ports are on the north
edge.

=======  ========  =======================================
Chain    Clock     Ports
=======  ========  =======================================
0        ``aclk``  ``scan_in[0]``, ``scan_out[0]``
1 to 7   ``clk``   ``scan_in[7:1]``, ``scan_out[7:1]``
=======  ========  =======================================

Chains 1 to 7 are balanced. No chain crosses clocks, so there are no lockup
latches. ``scan_en`` high selects shift and holds every clock gate open. Shift
runs at 200 MHz on both clocks, with 2.0 ns budgets each way on the scan ports
and on ``scan_en``, whose change between shift and capture is timed in the
shift mode.
``scan_en`` must be held low in functional operation. Chain 0 holds 388 flops
and chains 1 to 7 hold 1,382 or 1,383 each. The six SRAM macros have no test logic of
their own, and the debug windows reach every word of them in bypass.

Floorplan and power
-------------------

The outline is a rectangle twice as wide as tall, 254.88 x 127.44 um
(32,482 um2) with two solver lanes. The LEF gives the pin positions.

==========  ==================================================================
Edge        Pins
==========  ==================================================================
West        ``pix_in_*``
East        ``pix_out_*``, below the corner keep-out
South       AXI4-Lite, ``frame_irq``, clocks and resets
North       Scan, west of the SRAMs
==========  ==================================================================

A 24 x 24 um keep-out at the north-east corner is left for the SoC's process
monitor. It holds no cells and no routing on M1 to M7.

Signals route on M1 to M7. M8 and M9 carry only power, and the block's power
pins are its M9 straps, which the parent's grid must reach. The block's own
limit is a static IR drop of 3% per rail from those pins to its cells, taking
each 256x64 SRAM at 3 mW and each 256x128 at 5 mW. The drop of
the parent's grid down to the M9 pins comes on top of that, because drops add,
so the chip's IR budget must be shared out and the parent level must keep its
own share. On the sustained workload the routed block draws 60.0 mW at TT (39.9 mW of
it in the SRAMs, an estimate, and 7.7 mW in the clock network), and its own
static drop from the M9 pins is 0.58% (4.1 mV), which leaves most of the 3%
for the parent's grid (sign-off ``power`` and ``ir``, and
``scripts/clock_power.tcl`` with the workload activity, run 014, commit
afa5637).

The block stays powered in always-on display, so its leakage counts in
standby. After closure, cells with setup margin were swapped to a higher Vt
on the routed database (SLVT to LVT, LVT to RVT, same footprint, no
rerouting).

Standard cells with a logic function by Vt, and leakage at TT (own
``vt-census`` check on the same routed database before and after the
recovery, run 014, commit afa5637):

========  ================  ================  =================  =================
Vt        Cells before      Cells after       Leakage before     Leakage after
========  ================  ================  =================  =================
SLVT      13,891 (16.9%)    1,104 (1.3%)      141.17 uW          11.22 uW
LVT       19,681 (23.9%)    6,643 (8.1%)      42.65 uW           11.18 uW
RVT       48,635 (59.2%)    74,460 (90.6%)    3.61 uW            8.18 uW
Logic                                         187.43 uW          30.58 uW
SRAMs                                         773.40 uW          773.40 uW
========  ================  ================  =================  =================

The SRAM leakage comes from the typical-only fakeram models and is an
estimate, and it dominates the block's standby leakage. Taps, fill and decap
cells have no leakage model and are not counted.

Hand-off views
--------------

The Makefile builds these views from the routed database.

===============  ===============================================================
View             Contents
===============  ===============================================================
GDS              Layout of the routed block
LEF              Outline, pins, obstructions on M1 to M7 and the M9 power pins
Liberty          Timing models of the routed block at SS, TT and FF
Netlist          Routed Verilog netlist, with scan, clock tree and Vt recovery
SPEF             Parasitics extracted from the routed layout
SDC              Constraints of the ``func`` and ``shift`` modes
===============  ===============================================================

Each Liberty model is written in a session of its own corner, from the
functional constraints without the input driver. OpenROAD's model writer
leaves out the constraints' OCV derates, the slew of the input driver and the
min clock-to-output delays, and it takes the clock latency off the resets'
max delay. Written that way, the models of release 1.0 were 16 to 22 ps
optimistic on input setup, 17 to 24 ps on input hold and 11 to 16 ps on
output hold against the block's flat timing (run 010). The same session
therefore times every port flat, with the derates and a
``BUFx2_ASAP7_75t_R`` driver on every input, and sets each setup and hold
constraint and each clock-to-output table from that path. The driver's own
delay is taken out again, because the parent adds its driver's delay at the
model's pin. Every figure is then moved 0.5 ps towards pessimism so that
rounding can never make it optimistic. Each clock-to-output arc has a second
arc for min paths, and each input pin carries its min and max capacitance,
as the block's own cells do.

The models carry the block's OCV, so the parent must take its own derates
off the model's cell, or they count twice. At SS this is
``set_timing_derate -cell_delay -early 1.0`` and
``set_timing_derate -cell_delay -late 1.0`` on
``pilchard_dpl_ss/pilchard_dpl``, and likewise at TT and FF.

``make check-views`` times every port through each model on a one-instance
top, against the flat timing of the same database and SPEF at the same
corner, and fails wherever a model is optimistic or more than 2 ps
pessimistic, in setup or in hold. The table gives the pessimism in ps (flat
slack less model slack) over every port, measured by ``make check-views`` on
the final database of run 014 (commit afa5637) with its SPEF.

=========  ==========  ==========
Corner     Setup       Hold
=========  ==========  ==========
SS         0.5 to 0.6  0.5
TT         0.5         0.5
FF         0.5         0.5
=========  ==========  ==========

The models are exact only at the 5 fF output load and the input slew of
the ``BUFx2_ASAP7_75t_R`` driver that the constraints give. Away from those,
the tables keep the model writer's slope, without derate.

The SRAMs are ``fakeram_256x64`` and ``fakeram_256x128`` macros, whose models
come in one typical view only. Every figure that rests on them is an estimate:
timing through the SRAMs at SS and FF, their power and leakage, and therefore
the block's power, IR drop and standby leakage. The macros sit behind the
wrappers ``pdl_sram_256x64`` and ``pdl_sram_256x128``, which is where
production memories would replace them.
