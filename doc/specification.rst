Pilchard-DPL specification
==========================

Pilchard-DPL is the panel power limiter on the main panel's pipe of an OLED
display processor. Every frame it measures the current and the mean luminance
of each 64 x 64 pixel tile, solves in vertical blank for a per-tile attenuation
and one global scale that bring the panel under its current budget, and applies
both to the next frame. Pixels stream through at one pixel per clock with no
back-pressure, and the pixel path has a fixed latency of exactly 16 ``clk``
cycles.

The panel is 2960 x 1848 active in a 3200 x 2000 frame at 165 Hz, which gives
the 1.056 GHz pixel clock. The tile grid is 47 x 29 (1,363 tiles). The last
column is 16 pixels wide and the last row 56 lines tall.

This document gives every number and rule that verification needs. The ports
and the register map are in the Pilchard-DPL interface document.
Arithmetic is unsigned fixed point. Rounding is half up, and every rounding
constant is written out in the formulas below (``(v + 2^(n-1)) >> n``), so a
shift written without one truncates. A result that does not fit its field
saturates to the field's maximum.

.. contents::
   :local:
   :depth: 1

Data flow
---------

.. code-block:: text

   pix_in --> degamma --> (align) --> x gain --> regamma --> dither --> pix_out
                 |                      ^
                 v                      |
              current --> accumulator   gain <-- attenuation banks X/Y
                              |                       ^
                              v                       |
                        power map SRAMs --> solver ---+

Each frame runs through three phases:

* During active lines the pixel path converts every pixel, the current
  estimator and the accumulator build the frame's power map, and the gain
  unit reads the attenuations of the last solve.
* A programmable number of lines after the last active line, the solver runs
  32 passes over the map and writes a new set of attenuations and a new
  global scale.
* At the programmable deadline line the gain unit takes the solver's result
  for the next frame and prefetches the attenuations of the first line.

Frame timing
------------

The stream carries ``pix_in_line_start`` on pixel 0 of every line of the
frame, blank lines included, so line starts continue through vertical blank.
``pix_in_frame_start`` is asserted together with ``pix_in_line_start`` on
pixel 0 of active line 0. Data enable is high on the pixels of the active
window and low elsewhere.

We count the position of each pixel from these two signals. The column ``x``
is 0 on a line start and increments on every clock cycle (it saturates at
4095). The line ``y`` is 0 on a frame start and increments on each line start that
is not a frame start (it saturates at 2047). The solve and deadline lines can
lie past line 2047 (up to line 2102), so they are found by a second count of
line starts that saturates at 4095. The active window is ``x < WIDTH`` and
``y < HEIGHT``, with ``WIDTH`` and ``HEIGHT`` the committed register values.
The accumulator and the gain prefetch follow the window, not data enable, so a
stream larger than the registers never reaches the SRAMs.

The frame's size error status bit is set when data enable is high outside the
window, or low inside it on a line ``y < HEIGHT``. Pixels outside the window
are still converted, with the gain of the nearest edge tile (see `Gain`_).

Every line must last at least ``WIDTH + 32`` cycles from line start to line
start, and every frame at least ``HEIGHT + DEADLINE_LINE`` lines. Both hold for
the panel timing with a wide margin (240 cycles and 152 lines of blank). A
stream that breaks either rule gives undefined pixels and map for that frame,
and the block recovers at the next frame start.

Configuration commit
~~~~~~~~~~~~~~~~~~~~

Registers are written in the ``aclk`` domain. The values that the core uses
(enable, size, solve lines, budget, weights, floor, bound, relax) are copied
into ``clk``-domain shadows on the frame start, and the first pixel of the
frame is processed with the new values. The block therefore never changes
mode or size mid-frame. A frame start that would commit ``ENABLE`` from 0 to
1 while a software solve runs or a debug access is in flight keeps the block
in bypass for that frame. A software solve start copies the solver's values
(size, budget, floor, bound, relax) from the registers into the solver's own
copy when it is accepted, so that a solve can be run with no video. The
committed window of the current frame is not changed by it.

Tables are not shadowed. A table write is accepted only while its reader is
idle (see the interface document), so a curve never changes mid-frame.

Tile grid
~~~~~~~~~

``WIDTH`` is a multiple of 16 from 64 to 2960 and ``HEIGHT`` is from 1 to
1848. The grid has ``COLS = ceil(WIDTH / 64)`` columns and
``ROWS = ceil(HEIGHT / 64)`` rows. The last column is
``TW = WIDTH - 64 * (COLS - 1)`` pixels wide (16, 32, 48 or 64) and the last
row ``TH = HEIGHT - 64 * (ROWS - 1)`` lines tall (1 to 64). Every other tile
is 64 x 64.

Tile slots are numbered ``s = 48 * row + column``. Column 47 never holds a
tile, so a tile row is exactly 12 words of four slots and no word spans two
rows. Word ``w = s / 4`` holds slots ``4w`` to ``4w + 3`` in its lanes 0 to 3
(lane ``j`` is bits ``32j + 31`` to ``32j`` of a power word and
``16j + 15`` to ``16j`` of an attenuation word). Word ``w`` lives in the SRAM
of parity ``w mod 2`` at address ``w / 2``. A slot whose row is at least
``ROWS`` or whose column is at least ``COLS`` is a padding slot.

Pixel path
----------

The pixel path has 16 register stages from input port to output port. A
pixel on ``pix_in_*`` in cycle ``n`` appears on ``pix_out_*`` in cycle
``n + 16``. The sync signals and data enable travel in the same 16-stage
shift register. ``pix_out_data`` is zero whenever ``pix_out_de`` is low.

==========  =====================================  ========================================
Stage       Pixel path                             Gain path
==========  =====================================  ========================================
1           Input register                         Position counters
2 to 3      Degamma select and knot read           Tile, fraction, select of attenuations
4 to 5      Degamma interpolation                  Two horizontal blends
6 to 9      Alignment                              Vertical blend, times global scale
10 to 11    Times gain
12 to 15    Regamma select, knot read and
            interpolation
16          Dither add and truncate, output
            register
==========  =====================================  ========================================

Each subpixel (R in bits 29 to 20, G in 19 to 10, B in 9 to 0) runs through
its own degamma, multiply, regamma and dither with its own tables.

Degamma
~~~~~~~

Each channel has a table ``D[0..32]`` of 14-bit knots. Knot ``k`` belongs to
code ``32k`` (knot 32 to code 1024). For a 10-bit code ``c`` with
``k = c[9:5]`` and ``f = c[4:0]``::

   lin = (D[k] * (32 - f) + D[k+1] * f + 16) >> 5

``lin`` is 14 bits (knots above 16383 cannot be written).

Gain multiply
~~~~~~~~~~~~~

The gain ``G`` is Q1.15 (32768 is unity, at most 32768)::

   lin_g = (lin * G + 16384) >> 15

Regamma
~~~~~~~

Regamma segments halve in width toward black, four to an octave, with one
linear segment at the bottom. There are 33 segments and 34 knots per channel,
``R[0..33]``, each a 12-bit code.

=============  ===========================  ===================  ==============
Segment        Linear range                 Width                Knot position
=============  ===========================  ===================  ==============
0              0 to 63                      64                   0
1 to 4         64 to 127                    16                   64, 80, 96, 112
5 to 8         128 to 255                   32                   128 ... 224
...            octave ``[2^j, 2^(j+1))``    ``2^(j-2)``
29 to 32       8192 to 16383                2048                 8192 ... 14336
(knot 33)                                                        16384
=============  ===========================  ===================  ==============

For a 14-bit value ``x``: if ``x < 64`` then segment ``s = 0`` and the 8-bit
fraction is ``f8 = x[5:0] << 2``. Otherwise ``j`` is the index of the leading
one (6 to 13), ``q = x[j-1:j-2]``, ``s = 1 + 4 * (j - 6) + q``, and the
offset in the segment ``o = x mod 2^(j-2)`` gives ``f8 = o << (10 - j)`` for
``j <= 10`` and ``f8 = o >> (j - 10)`` for ``j > 10``. Then::

   code12 = (R[s] * (256 - f8) + R[s+1] * f8 + 128) >> 8

Even segments in linear light would put codes 0 to 211 on the first segment
and crush every dark area (design review finding DR-1). With this index rule,
an sRGB-like degamma (linear toe) and a regamma whose knots are fitted by
least squares to its inverse over all 1,024 codes, the round trip of every
10-bit code at unity gain is within one code for every dither value. The
project's test curves are built that way. A pure power-law curve with no
linear toe is not held to this, because its darkest codes share the bottom
segment.

Dither
~~~~~~

The output code is::

   out10 = min(1023, (code12 + d) >> 2)

with ``d`` the subpixel's 2-bit dither value and no rounding constant, since
the dither replaces it. A black subpixel (``code12 = 0``) stays 0 for every
dither value.

The dither generator is a one-dimensional null-boundary hybrid rule 90/150
cellular automaton of ``N = 64`` cells, built as in *Path-mapped
two-dimensional cellular automaton pseudorandom number generation*, Sections
2.1 and 2.3 (we use the one-dimensional automaton of that construction, with
open boundaries). Cell ``i`` updates as::

   c'[i] = c[i-1] ^ c[i+1] ^ (RULE[i] & c[i])      (c[-1] = c[64] = 0)

``RULE = 0x5555555555555583`` (bit ``i`` is 1 for rule 150 at cell ``i``).
It is the first vector, counting up from the balanced vector
``0x5555555555555555``, whose characteristic polynomial is primitive, so the
automaton has period ``2^64 - 1`` over all nonzero states. The generator
script ``scripts/dither_rule.tcl`` finds the vector, proves primitivity and
measures the zero-lag correlation of the three streams. Its output
(``rtl/pdl_dither_pkg.sv``) is committed beside it.

=========  ==========================
Subpixel   ``d`` (bit 1, bit 0)
=========  ==========================
R          ``c[37]``, ``c[5]``
G          ``c[48]``, ``c[16]``
B          ``c[59]``, ``c[27]``
=========  ==========================

A pixel at the dither stage with data enable high takes ``d`` from the
current state, and the automaton then steps once. It does not step on pixels
with data enable low, nor on pixels blanked after a ``clk`` reset, so it steps
exactly once for every pixel that leaves the block with ``pix_out_de`` high. The automaton loads the 64-bit seed
``{SEED_HI, SEED_LO}`` at a ``clk`` reset and when software writes
``SEED_HI``. An all-zero seed is a fixed point, so it is replaced by
``0x9E3779B97F4A7C15``. The pixel that first uses a written seed depends on
the write's timing against the stream, so software that needs a reproducible
sequence writes the seed while no pixel with data enable is in the pipe.

Bypass
~~~~~~

While the committed mode is bypass (``CONTROL.ENABLE`` clear), pixels pass
unchanged with the same 16-cycle latency (data is still zero while data
enable is low), the accumulator and the gain prefetch are idle, and no
automatic solve starts. The dither automaton still steps.

Current estimator and accumulator
---------------------------------

Per pixel, from the three degamma outputs ``r``, ``g``, ``b``::

   current = (WR * r + WG * g + WB * b + 128) >> 8          16 bits
   luma    = min(16383, (KR * r + KG * g + KB * b + 128) >> 8)

with the 8-bit weights of ``CURRENT_WEIGHTS`` and ``LUMA_WEIGHTS``. A pixel
counts toward its tile only if it lies in the window and has data enable;
otherwise it adds zero.

The accumulator sums each 64-pixel segment of a line into a segment sum and
adds it to the tile row's partial sums, which are held in the power SRAMs at
addresses 192 to 203. The partial sums are written back on every line, the
last line of a tile row included. Tile column ``c`` uses pair index ``q = c >> 1``,
SRAM parity ``q mod 2``, address ``192 + (q >> 1)``, and the low 64 bits for
even ``c`` or the high 64 bits for odd ``c``. Each 64-bit partial sum holds
the current sum in bits 63 to 32 and the luma sum in bits 31 to 0. The first
line of a tile row starts from zero instead of the stored sum.

On the last line of a tile row (``y mod 64 = 63`` or ``y = HEIGHT - 1``) the
accumulator forms the tile's 32-bit record from the sums ``CS`` (current) and
``LS`` (luma) of the tile's ``tw x th`` pixels::

   C20  = min(2^20 - 1, (CS + 128) >> 8)
   S18  = (LS + 128) >> 8
   P    = (S18 * RECIP(tw) + 512) >> 10
   L12  = min(4095, (P * RECIP(th) + 32768) >> 16)
   record = {C20, L12}           C20 in bits 31 to 12

with ``RECIP(n) = floor((65536 + floor(n / 2)) / n)`` for ``n`` from 1 to 64.
For a full tile ``RECIP(64) = 1024`` and ``L12`` is the tile's mean luma
divided by 4. Partial edge tiles are normalized to their own pixel count, so
their mean luminance is comparable with a full tile's, while their current is
their true total.

Records are written four to a word. Slots of the word beyond the last column
(``c >= COLS``, column 47 included) are written as zero. A word is written
once its last real tile is done. Words of slots beyond ``COLS`` are not
written, and neither are rows beyond ``ROWS``.

Solver
------

The automatic solve starts at the ``SOLVE_LINE``-th line start after the
frame's last active line (the line start of line ``HEIGHT + SOLVE_LINE - 1``)
when the committed mode is enabled and ``DEADLINE_LINE`` is larger than
``SOLVE_LINE``. It must end by the ``DEADLINE_LINE``-th line start after the
last active line. Software can also start a solve while the committed mode is
bypass (``SOLVE_START``). A start while a solve runs is ignored. The solve
covers rows 0 to ``ROWS - 1``, 12 words a row.

A solve is 32 passes. Each pass reads every word of the map and of the
current attenuation bank, and writes the other bank. At the end of a pass the
pipeline drains, the adder tree gives the pass's total, and a sequential
divider forms the new global scale before the next pass starts. A completed
pass makes its bank and scale the result and sets the attenuation-valid flag.

Per tile, with ``a`` the previous attenuation and ``s`` the previous pass's
scale (both Q1.15), ``C20`` and ``L12`` from the record, and the registers
``FLOOR`` (Q1.15), ``ERROR_BOUND`` (Q1.15) and ``RELAX`` (Q0.16)::

   k, f  = L12[11:7], L12[6:0]
   tau   = (T[k] * (128 - f) + T[k+1] * f + 64) >> 7       contrast tolerance, Q3.13
   e     = 32768 - s
   down  = ((((a * e + 16384) >> 15) * tau) + 4096) >> 13
   up    = ((32768 - a) * RELAX + 32768) >> 16
   raw   = a + up - down                                    signed
   bound = 32768 - min(32768, (ERROR_BOUND * tau + 4096) >> 13)
   low   = max(min(FLOOR, 32768), bound)
   a'    = min(32768, max(low, raw))
   p     = (a' * C20 + 16384) >> 15

``T[0..32]`` is the contrast-sensitivity table (16-bit knots, knot ``k`` at
``L12 = 128k``). A tile with a large tolerance takes more attenuation per
pass. The floor limits the attenuation of any tile, and the bound keeps the
weighted error ``(1 - a') / tau`` within ``ERROR_BOUND``. A padding slot
takes ``C20 = 0`` and writes ``a' = 32768``.

The adder tree sums ``p`` over all slots into a 40-bit total ``T``. The new
scale is::

   s' = 32768                        if T = 0 or BUDGET >= T
   s' = floor(BUDGET * 32768 / T)    otherwise

The divider truncates so that the scaled total never exceeds the budget.

While the attenuation-valid flag is clear, pass 1 takes ``a = 32768`` for
every tile and ``s = 32768`` instead of reading the bank, so the result never
depends on what the SRAMs held. Pass 1 also starts this way when the solve's
grid (``COLS`` and ``ROWS``) differs from the grid of the result, because the
result bank holds nothing for slots outside its own grid. An attenuation above
32768 (only a debug write can store one) is read as 32768 by the solver and by
the gain unit. With the flag set, pass 1 reads the result
bank and takes the result scale, so a software solve starts warm when the
flag is set. The flag is cleared by a ``clk`` reset and when a frame start
commits ``ENABLE`` from 0 to 1. After a ``clk`` reset the result bank is X and
the result scale 32768.

If the deadline line, or as a backstop the next frame start, arrives before
an automatic solve ends, the solve is aborted and the overrun status bit is
set. A software solve is never aborted by the stream. A ``clk`` reset aborts
any solve without setting the overrun bit. The result then stays with the
last completed pass, of this solve or of an earlier one. ``SOLVE_CYCLES``
counts the cycles during which a solve is busy. It restarts from zero when a
solve starts and holds the count of the last solve after it ends or is
aborted.

A pass skips the divider when its total is 0 or within ``BUDGET``, so the
length of a solve depends on the data.

=======  ===============  ===============  =================  =======================
LANES    Words per cycle  Cycles per pass  Pass that divides  Full-size solve, cycles
=======  ===============  ===============  =================  =======================
2        1/2              24 ROWS + 18     24 ROWS + 32       22,848 to 23,296
4        1                12 ROWS + 19     12 ROWS + 33       11,744 to 12,192
8        2                6 ROWS + 20      6 ROWS + 34        6,208 to 6,656
=======  ===============  ===============  =================  =======================

The block is built with ``LANES = 2``. A lane came out at about 10,000
logic cells in the first synthesis, three times the plan's estimate, because
each tile takes seven pipelined multiplies. The plan's rule (the lane count
whose netlist lies nearest 50,000 logic cells) then picks two lanes, which give
about 70,000 logic cells, and the planned size is corrected to that. A full-size
solve takes at most 23,296 cycles, less than half of the 51,200 cycles of
the free lines.

Gain
----

The gain unit blends the attenuations of the four tiles whose centres are
nearest to the pixel. Tile centres lie at ``64t + 32``. For the pixel
position ``x``::

   x < 32:   tx0 = tx1 = 0, fx = 0
   x >= 32:  tx0 = (x - 32) >> 6, tx1 = tx0 + 1, fx = (x - 32) mod 64

and ``ty0``, ``ty1``, ``fy`` alike from ``y``. The indices are then clamped
to ``COLS - 1`` and ``ROWS - 1``, so the edge tile repeats on all four sides
and a pixel outside the window takes the gain of the nearest edge tile::

   h0 = (A[ty0][tx0] * (64 - fx) + A[ty0][tx1] * fx + 32) >> 6
   h1 = (A[ty1][tx0] * (64 - fx) + A[ty1][tx1] * fx + 32) >> 6
   v  = (h0 * (64 - fy) + h1 * fy + 32) >> 6
   G  = (v * S + 16384) >> 15

On lines at or below ``HEIGHT`` the attenuation SRAMs belong to the solver,
so every pixel there takes the gain of the bottom-right tile of the grid,
``G = (A[ROWS-1][COLS-1] * S + 16384) >> 15``. Pixels right of the window on
window lines follow the formula above.

``A`` is the result bank and ``S`` the result scale, both taken at the
deadline line before the frame. A frame uses them only if, at that deadline
line, the committed mode was enabled and the attenuation-valid flag was set,
and the frame itself is enabled. Otherwise, and when no deadline line came
since the last frame start, the frame uses ``G = 32768``.

The gain unit holds the attenuations of two tile rows and three tile columns
around the pixel. It fetches the next column once per 64-pixel segment, the
first columns of the next line after the last pixel of each line, and those
of line 0 at the deadline line, so it never needs an SRAM in the first cycles
of a line.

Memories
--------

=====================  ===============  ===========================================
Instance               Macro            Contents
=====================  ===============  ===========================================
``u_power_even``       fakeram_256x128  Power map, even words (addresses 0 to 173),
``u_power_odd``                         partial sums (addresses 192 to 203)
``u_atten_x_even``     fakeram_256x64   Attenuation bank X, four 16-bit values
``u_atten_x_odd``                       a word
``u_atten_y_even``     fakeram_256x64   Attenuation bank Y
``u_atten_y_odd``
=====================  ===============  ===========================================

The SRAMs have one port and no write mask. Their clients are separated in
time, and each port has a fixed-priority multiplexer: the solver first, then
the accumulator (power SRAMs) and the gain prefetch (attenuation SRAMs), then
debug access. The automatic solver runs only in vertical blank and the
software solve only in bypass. The accumulator runs only during active lines
of an enabled frame, and the prefetch during active lines, horizontal blank
and at the deadline line of an enabled frame, after the solve has ended or
been aborted. Debug access runs only in bypass with no solve running. No
request therefore ever loses arbitration. Every SRAM read is registered once at the SRAM before it is used.

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Each
is asserted asynchronously and released through a two-flop synchronizer in its
own domain, and ``rst_n`` passes a second one in the ``aclk`` domain for the AXI
port. Only the synchronizer flops are set asynchronously. Every other register
is reset synchronously, from its domain's synchronizer through one register of
its unit. Only control state is reset, and tables and data registers are not. Each clock gate in front of
reset state has its enable ORed with its domain's synchronized reset, so the
gated flops see clock edges while reset is asserted. The gates of the table
knots are the exception, because the tables hold no reset state and must keep
their contents through a reset.

The outputs are low at most 4 ``clk`` cycles after ``rst_n`` falls. The
stream is ignored for up to 4 ``clk`` cycles after ``rst_n`` rises, so the
first frame start must come later than that to be seen. The AXI ready signals
rise at most 4 ``aclk`` cycles after both resets are released.

A reset of the ``clk`` domain alone blanks the output until the next frame
start, clears the attenuation-valid flag (unity gain until a solve
completes), aborts any solve, returns the shadows to the register defaults
until the next frame start, and reloads the dither seed. A reset of the
``aclk`` domain alone returns the registers to their defaults, which the core
commits at the next frame start. The tables keep their contents through either
reset.

The AXI ready signals are gated by the synchronizer outputs, so they are low
from the assertion of either reset until the port takes transfers again.
``BVALID`` and ``RVALID`` are gated by the ``aresetn`` synchronizer alike, so
they are low while ``aresetn`` is asserted, and a transfer cut by ``aresetn`` is
never answered after its release. A transfer already accepted whose
``clk``-side part meets a ``clk`` reset completes with SLVERR.

Clock domains
-------------

``clk`` (946.9 ps) and ``aclk`` (1,893.8 ps) are synchronous and edge-aligned.
Paths between them are single-cycle paths at the ``clk`` period, so the
``aclk`` tree is balanced to the ``clk`` tree's insertion delay.

The registers of each clock must lie within 60 ps of each other at both
corners, and the mean arrival at ``aclk``'s registers within 30 ps of the
mean at ``clk``'s. The tree builder balances the trees behind the clock gates
against the ungated tree only coarsely, so once the trees are built the flow
groups ``clk``'s registers by the clock gate above them and then by the buffer
that drives their clock net, and delays every group that arrives early with
buffers ahead of that gate or buffer. The target is the arrival that 95% of
the registers reach at SS, because a group can only be delayed.

The SRAM clock pins are clocked early on purpose and are measured apart from
the registers. Each SRAM gets a branch of its own from the ``clk`` tree that
leaves the tree about 130 ps ahead of the registers' mean arrival, which
takes the 50 ps hold requirement of the SRAM inputs off the hold buffers and
gives the SRAM read paths the same time. After routing, every SRAM clock pin
must arrive ahead of the registers' mean arrival at SS, by at most the 130 ps
that the flow aims for.

Because ``aclk`` samples on every second ``clk`` edge, the ``clk`` domain
takes ``aclk``'s phase from a toggle flop in the ``aclk`` domain. The ``clk``
cycle in which the toggle differs from its ``clk``-sampled copy is the first
half of an ``aclk`` cycle. An ``aclk`` strobe (a solve start, a seed write, a
table or debug access) acts in the ``clk`` domain only in a first half, so it
acts exactly once. An event from ``clk`` to ``aclk`` (a status bit, read data)
is held until the end of the next second half, where ``aclk`` samples it
exactly once.

Floorplan
---------

The block is laid out flat. Pixels enter on the west edge and leave on the
east edge, the six SRAMs form one cluster against the north edge, and the
solver lanes sit in two regions beside the cluster. The flow's floorplan
script places every macro, pin, blockage and region by finding its objects in
the netlist, and it sizes the outline afresh from every synthesis. The figures
below are those of the synthesis with ``LANES = 2``.

Outline
~~~~~~~

The core is sized so that standard cells and macros fill 53% of it at the
first floorplan, and it is twice as wide as tall. The cell area is taken after
the plain flops have been replaced by scan flops, since those are the cells
that get placed. The core height is rounded to a multiple of 2.16 um, the
smallest common multiple of the row height (0.27 um) and the M4 track pitch
(0.048 um), so that the SRAMs, which are 42 and 84 um tall, sit flush with the
north edge with their pins on track. The die is twice as wide as tall as
well, so it adds 2.16 um on the north and south sides of the core and 4.32 um
on the east and west sides.

=====================================  ====================================
Standard cells, scan flops included    10,419 um2
Macros (2 x 1,404.5 + 4 x 702.2 um2)   5,618 um2
Core for 53%                           30,258 um2
Core (rounded)                         246.24 x 123.12 um, 52.9% utilized
Die                                    254.88 x 127.44 um (32,482 um2)
=====================================  ====================================

For example, the first synthesis with ``LANES = 8`` had 19,553 um2 of cells
and the same rule gave a core of 306.72 x 153.36 um. The outline is fixed in
the flow settings when the RTL is frozen.

SRAM cluster
~~~~~~~~~~~~

The fakeram pins all lie on the macro's left edge, so the orientation sets the
side that the pins face: R0 faces them west and MY faces them east. Each power
map SRAM stands back to back with its attenuation column, and both attenuation
columns face a common pin channel.

======  ===============================  ===========  ============
Column  Instances                        Orientation  Pins face
======  ===============================  ===========  ============
1       ``u_power_even``                 R0           West
2       ``u_atten_x_even`` over          MY           East
        ``u_atten_y_even``
3       ``u_atten_x_odd`` over           R0           West
        ``u_atten_y_odd``
4       ``u_power_odd``                  MY           East
======  ===============================  ===========  ============

The cluster is 101.88 um wide: a 10 um band of register rows in front of each
power map's pins, four columns of 16.72 um and a 15 um pin channel between
columns 2 and 3. It is 84 um tall and its top is the north edge of the core.
We centre it between the west edge of the core and a line 10 um west of the
keep-out, so that the two lane regions get the same width. In the current
outline ``u_power_even`` starts at x = 71.71 um and ``u_power_odd`` ends at
x = 153.66 um, and the channel is 15.03 um wide.

The two attenuation banks of a column stand one M4 pitch (0.048 um) apart.
When they abutted, the upper bank's lowest data pin (``rd_out[0]``) lay
0.048 um above the lower bank's M4 obstruction, which the router treats as
wide metal and keeps 0.072 um from any wire, so no wire could reach that pin
cleanly.

Keep-out
~~~~~~~~

The process monitor's 24 x 24 um keep-out is measured from the north-east
corner of the die. It is a hard placement blockage with routing blockages on
M1 to M7. The rows end at its west edge, so that no tap, endcap or rail lands
in it, and the power grid stays out of it below M8. The M8 and M9 straps cross
it. The pixel output pins stop 2 um below it, and the cluster and the east
lane region end at least 10 um west of it.

Lane regions
~~~~~~~~~~~~

The lanes are placed in two regions that start at the north edge beside the
register bands of the power maps. A region is as wide as its lanes need at 50%
utilization over the cluster's height, and it grows south when the space
beside the cluster is too narrow. The lower half of the lane numbers goes west
and the upper half east. With 8 lanes that is the split into even-word and
odd-word lanes. With 2 or 4 lanes every lane reads both words, and the split
only balances the regions. Buffers that repair puts inside a region join it.

======  ======  ==========  ==============
Region  Lanes   Lane cells  Size
======  ======  ==========  ==============
West    0       1,460 um2   34.7 x 84.0 um
East    1       1,485 um2   35.3 x 84.0 um
======  ======  ==========  ==============

Pins
~~~~

Pins on the west and east edges are on M4, those on the north and south edges
on M5.

======  ==================================  ====  ===============  ===============
Edge    Interface                           Pins  Span             Mean spacing
======  ==================================  ====  ===============  ===============
West    Pixel in                            33    whole edge       3.9 um
East    Pixel out                           33    2 to 101.4 um    3.0 um
South   AXI4-Lite and ``frame_irq``         115   2 to 115.3 um    1.0 um
South   ``clk``, ``aclk``, resets           4     centre +/- 6 um
North   Scan                                17    2 to 66.5 um     3.8 um
======  ==================================  ====  ===============  ===============

Power grid
~~~~~~~~~~

The grid runs from the M1 and M2 rails of the rows to M9 straps, which are the
block's supply pins. From M5 up, every layer crosses the one above it. M8
and M9 carry only power.

=====  ==========  =========  ========  ==============
Layer  Direction   Width      Pitch     VDD to VSS gap
=====  ==========  =========  ========  ==============
M1/M2  Horizontal  0.018 um   rows      rows
M5     Vertical    0.12 um    2.7 um    0.072 um
M6     Horizontal  0.288 um   5.4 um    0.096 um
M7     Vertical    0.544 um   10.8 um   0.48 um
M8     Horizontal  1.6 um     10.8 um   1.2 um
M9     Vertical    1.6 um     10.8 um   1.2 um
=====  ==========  =========  ========  ==============

The pitch is from one VDD stripe to the next. The SRAMs' supply pins are M4
rails across the macro, and the M5 stripes cross them every 2.7 um.

The limit is 3% of 0.7 V, which is 21 mV on each rail. We aim to keep the
block's own drop under half of that and leave the rest to the grid above the
M9 pins. The SRAMs draw 3 mW in 702 um2 (256x64) and 5 mW in 1,404 um2
(256x128), which is 4.3 and 3.6 W/mm2. The logic at placement is estimated at
91 mW at TT with 0.2 toggles per cycle on every input, or 3.8 W/mm2 on
average (5.4 uA/um2). At that density each level drops as follows. A stripe
fed from both ends drops ``I' R' L^2 / 8``, where ``I'`` is the current per
unit length that it collects from its band, ``R'`` its resistance per unit
length and ``L`` the pitch of the layer above. Sheet resistances are the
kit's (M1 1.268, M2 0.832, M5 0.463, M6 0.380, M7 to M9 0.401 ohm/sq), and
via cuts are 17.2 ohm (V1 to V3), 11.8 ohm (V4, V5) and 8.2 ohm (V6, V7).

=======================  =============================  ========
Part                     Model                          Drop
=======================  =============================  ========
M1 and M2 rails          0.54 um band, 2.7 um span      0.07 mV
M2 to M5 via stack       3, 2 and 2 cuts                0.16 mV
M5 stripes               2.7 um band, 5.4 um span       0.20 mV
M5 to M6 vias            2 cuts                         0.46 mV
M6 stripes               5.4 um band, 10.8 um span      0.56 mV
M6 to M7 vias            28 cuts                        0.09 mV
M7 stripes               10.8 um band, 10.8 um span     0.63 mV
M7 to M8 vias            147 cuts                       0.04 mV
M8 straps                10.8 um band, 10.8 um span     0.21 mV
Total                                                   2.4 mV
=======================  =============================  ========

That is 0.35% of the supply at the average density. The drop scales with the
local density, so the grid holds the block's half of the limit up to about four
times the average. The static analysis of the placed design with the same power
(and each SRAM at its stated power) found 1.7% on VDD and 1.6% on VSS at the
worst cell. That spot lies in the current estimator's multipliers, where the
estimate reaches 25 W/mm2 over 10 x 10 um because toggles propagated through
multiplier arrays run high. With M5 at a 5.4 um pitch and M8 and M9 at
21.6 um, the same analysis of the previous synthesis gave 3.0%. These figures rest on the typical-only
SRAM views and an assumed activity, so they are estimates. Sign-off measures
the drop with the testbench's workload.
