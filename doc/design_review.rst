Pilchard-DPL design review
==========================

The plan of Pilchard-DPL was reviewed before any design work, from the
statement of work and the plan alone. Concrete cases were worked through it,
its budgets were recomputed, and only faults that a failing case could show
were kept. The plan was changed for every finding below, and the fix stands in
the Pilchard-DPL specification or the Pilchard-DPL interface, in the section
named. Runs marked ``+test=`` are runs of the top-level testbench. The budgets
that were recomputed closed: logic per cycle, the SRAM read, the port paths,
the solve length, the macro area and the pin counts. The IR drop and the Vt
mix were not recomputed then, because the plan gave no strap pitches or Vt
split at that time.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Finding
     - Failing case
     - Severity
     - Fix (section)
     - Covered by
   * - DR-1
     - Regamma knots spaced evenly in linear light put codes 0 to 211 on one
       straight segment. With a gamma 2.2 curve, code 100 degammas to 98 and
       comes back as code 40.
     - Serious
     - Regamma segments halve in width toward black, four to an octave, above
       one linear segment for linear 0 to 63. Each channel has 34 knots
       (specification, Regamma).
     - Model test (tests/model_tb.sv), round trip of every code at unity gain.
       ``+test=tall``, dark ramps.
   * - DR-2
     - After power-up, a ``clk`` reset or an enable, pass 1 read attenuations
       and a previous scale that nothing had written. Thirty-two passes do not
       forget their start, so gate-level runs from random and all-ones fills
       gave different results.
     - Serious
     - While the attenuation-valid flag is clear, pass 1 takes unity
       attenuation and a previous scale of 1 instead of reading the bank.
       Padding slots are always written with unity (specification, Solver).
     - Sign-off gatesim. ``+test=small_frames``, enable right after reset.
   * - DR-3
     - A 256 x 128 frame writes 8 tiles, but every pass read all 348 words.
       The 1,355 leftover tiles entered the total and the scale came out about
       170 times too low.
     - Serious
     - The solve covers only the programmed tile grid. Every other slot is
       padding, with zero current and unity attenuation (specification, Tile
       grid and Solver).
     - ``+test=small_frames``, from random SRAM contents and with a size change
       between frames.
   * - DR-4
     - A frame is an even number of ``clk`` cycles, so a one-cycle ``clk``
       pulse always fell on the same ``aclk`` phase, and ``frame_irq`` fired
       every frame or never. An ``aclk`` strobe seen on two ``clk`` edges
       acted twice.
     - Serious
     - The ``clk`` domain takes ``aclk``'s phase from an ``aclk`` toggle flop.
       Strobes act only in the first half of an ``aclk`` cycle, and events
       toward ``aclk`` are held until it samples them (specification, Clock
       domains).
     - ``+test=phase``, the stream started on each ``clk`` phase, one
       ``FRAME`` per frame, back-to-back AXI strobes.
   * - DR-5
     - A gated flop gets no clock edge while its gate enable comes from logic
       that is itself held in reset. Lane and accumulator flops kept their
       power-up state, and from all ones a stale lane wrote a stale word and
       added a stale product to pass 1.
     - Serious
     - Every clock gate's enable is ORed with its domain's synchronized reset
       (specification, Resets).
     - Sign-off gatesim from all ones. Four-state reset simulation (Icarus).
   * - DR-6
     - Debug access and a software solve were both allowed in bypass. A debug
       write, which is a read-modify-write of the SRAM word, could lose a
       solver write made in between, and a debug read could return solver data
       with OKAY.
     - Serious
     - A debug access gets SLVERR unless the committed mode is bypass and no
       solve runs. The port serves a software solve start and a debug access
       one after the other, so a debug access served after an accepted start
       gets SLVERR (interface, Debug windows and Software solve).
     - ``+test=debug_solve``.
   * - DR-7
     - Pixels past x = 3008 landed in the padding column and dimmed the next
       frame. Lines past the programmed height kept the accumulator and the
       prefetch on SRAM ports that the solver already owned, and a lost solver
       write stayed in every later warm start.
     - Serious
     - The accumulator and the prefetch follow the programmed window, pixels
       outside it take the gain of the nearest edge tile, and ``SIZE_ERROR``
       is set (specification, Frame timing and Gain).
     - ``+test=oversize``.
   * - DR-8
     - A ``clk`` reset during an accepted debug read cleared the ``clk``-side
       request, and ``RVALID`` never rose.
     - Serious
     - An accepted transfer whose ``clk``-side part meets a ``clk`` reset
       completes with SLVERR. The ready signals stay low while either domain
       is in reset (specification, Resets).
     - ``+test=resets``, a ``clk`` reset alone in mid-read and in mid-write,
       then an access in the first cycle after the reset ends.
   * - DR-9
     - With 10 um of pin rows on both walls, a 30 um channel between macros
       left 840 um² for two lanes that need about 1,440 um². Eight lanes could
       not fit at all.
     - Serious
     - The lanes sit beside the SRAM cluster, even lanes west and odd lanes
       east. The channels hold only SRAM interface registers, multiplexers and
       hold buffers, and wires cross the macros on M5 to M7 (specification,
       Floorplan).
     - Placement run, region utilization. Global route run, congestion map.
   * - DR-10
     - The plan's own estimates give 30,500, 37,500 and 51,500 cells for 2, 4
       and 8 lanes, so the rule of the count nearest 50,000 picks 8. The
       224 x 112 um outline was sized for 4 and would have started at 64.5%
       utilization.
     - Serious
     - The lane count is chosen on sign-off's ``logic_cells`` from the first
       synthesis, and the outline and lane regions are derived from the count
       it picks, about 248 x 124 um for 8 lanes (specification, Floorplan).
     - First synthesis run. Placement run, utilization.
   * - DR-11
     - On an overrun the solve was aborted at the frame start. The first-line
       prefetch ran only when the solve ended, about three cycles too late for
       the first pixels of the frame.
     - Minor
     - The solve aborts at the programmed deadline line inside vertical blank,
       with the frame start as a backstop, and line 0 is prefetched at the
       deadline line (specification, Solver and Gain).
     - ``+test=overrun``.
   * - DR-12
     - A table write during active lines changed a curve in mid-frame.
     - Minor
     - A table write gets SLVERR unless its reader is idle, that is in bypass
       or in vertical blank outside a solve (interface, Tables).
     - ``+test=tables``.
   * - DR-13
     - The band south of the SRAM cluster held about 10,500 cells in
       3,556 um², about 80% after scan and repair, while the west region sat
       near 19%.
     - Minor
     - The AXI logic moves to the south-west corner (specification,
       Floorplan).
     - Placement run, density map.
   * - DR-14
     - M6 and M8 are both horizontal, so M8 reached the grid only through
       stacked cuts onto thin M5 stripes.
     - Minor
     - M7 stripes join the grid, so every layer crosses the one above it
       (specification, Power grid).
     - Sign-off grid and ir checks.

Later cases
-----------

Four more cases were found later by reading the plan. Each held for the plan as
written and is settled in the specification.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Case
     - Settled (section)
     - Covered by
   * - The bottom 24 panel lines (1824 to 1847) were blended with tile row 29,
       which does not exist.
     - Neighbour indices are clamped to the programmed grid, so the edge tile
       repeats (specification, Gain).
     - ``+test=tall``.
   * - Dither was described both as truncation and as rounding. With rounding
       a black subpixel lights up, because code 0 with dither 2 or 3 gives 1.
     - ``out10 = min(1023, (code12 + d) >> 2)`` with no rounding constant
       (specification, Dither).
     - ``+test=seed``. Model test (tests/model_tb.sv).
   * - Line-start and frame-start timing was undefined. If line starts stopped
       in vertical blank, no solve would ever start, and a frame start at
       vertical sync would shift the window.
     - The line start comes on pixel 0 of every line, blank lines included,
       and the frame start on the first active pixel (specification, Frame
       timing). The display pipe's own timing is an integration item
       (Pilchard-DPL integration notes, Display pipe).
     - Every testbench run, whose stream follows this rule.
   * - In bypass nothing stopped the accumulator and the automatic solve from
       overwriting SRAMs that software loads through the debug windows.
     - The accumulator, the gain prefetch and the automatic solve are idle
       while the committed mode is bypass, and an enable commit waits for a
       debug access in flight (specification, Bypass, and interface, Debug
       windows).
     - ``+test=debug_solve``, map load and solve with live video in bypass.
       ``+test=modes``.
