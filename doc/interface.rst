Pilchard-DPL interface
======================

The block has a pixel stream in and out on the ``clk`` domain, an AXI4-Lite
slave and a level interrupt on the ``aclk`` domain, and eight scan chains.
Numbers and rules of the function itself are in the Pilchard-DPL
specification.

Ports
-----

Budgets count from the mean clock arrival at the block's registers. Inputs are
driven by ``BUFx2_ASAP7_75t_R`` and outputs see 5 fF.

========================  =====  ====  =====  ===============================================
Port                      Dir    Bits  Edge   Budget (``func``)
========================  =====  ====  =====  ===============================================
``clk``                   in     1     South  946.9 ps period
``aclk``                  in     1     South  1,893.8 ps, edge-aligned with ``clk``
``rst_n``                 in     1     South  Asynchronous assert, bounded by set_max_delay
``aresetn``               in     1     South  Asynchronous assert, bounded by set_max_delay
``pix_in_data``           in     30    West   430 ps input delay, ``clk``
``pix_in_de``             in     1     West   430 ps input delay, ``clk``
``pix_in_line_start``     in     1     West   430 ps input delay, ``clk``
``pix_in_frame_start``    in     1     West   430 ps input delay, ``clk``
``pix_out_data``          out    30    East   380 ps output delay, ``clk``
``pix_out_de``            out    1     East   380 ps output delay, ``clk``
``pix_out_line_start``    out    1     East   380 ps output delay, ``clk``
``pix_out_frame_start``   out    1     East   380 ps output delay, ``clk``
``s_axi_awaddr``          in     16    South  1,000 ps, ``aclk``
``s_axi_awvalid``         in     1     South  1,000 ps, ``aclk``
``s_axi_awready``         out    1     South  1,000 ps, ``aclk``
``s_axi_wdata``           in     32    South  1,000 ps, ``aclk``
``s_axi_wstrb``           in     4     South  1,000 ps, ``aclk``
``s_axi_wvalid``          in     1     South  1,000 ps, ``aclk``
``s_axi_wready``          out    1     South  1,000 ps, ``aclk``
``s_axi_bresp``           out    2     South  1,000 ps, ``aclk``
``s_axi_bvalid``          out    1     South  1,000 ps, ``aclk``
``s_axi_bready``          in     1     South  1,000 ps, ``aclk``
``s_axi_araddr``          in     16    South  1,000 ps, ``aclk``
``s_axi_arvalid``         in     1     South  1,000 ps, ``aclk``
``s_axi_arready``         out    1     South  1,000 ps, ``aclk``
``s_axi_rdata``           out    32    South  1,000 ps, ``aclk``
``s_axi_rresp``           out    2     South  1,000 ps, ``aclk``
``s_axi_rvalid``          out    1     South  1,000 ps, ``aclk``
``s_axi_rready``          in     1     South  1,000 ps, ``aclk``
``frame_irq``             out    1     South  1,000 ps, ``aclk``
``scan_en``               in     1     North  2.0 ns in ``shift``
``scan_in``               in     8     North  2.0 ns in ``shift``
``scan_out``              out    8     North  2.0 ns in ``shift``
========================  =====  ====  =====  ===============================================

``pix_in_data`` and ``pix_out_data`` carry R in bits 29 to 20, G in 19 to 10
and B in 9 to 0. The AXI4-Lite port has no protection signals. The block
accepts one read and one write at a time. ``scan_out`` is tied low until the
flow stitches the chains.

Register map
------------

Addresses are byte addresses. Bits 1 and 0 of an address are ignored.
``WSTRB`` is honoured on every writable location. A read of an address that
is not in the map returns zero with DECERR, and a write to it is dropped with
DECERR. A write to a read-only register is dropped with OKAY.

======  ====================  ======  ==============  ================================================
Offset  Name                  Access  Reset           Contents
======  ====================  ======  ==============  ================================================
0x000   ``ID``                RO      0x50444C01      Block identifier
0x004   ``CONTROL``           RW      0               Bit 0 ``ENABLE``: 1 limits, 0 is bypass
0x008   ``STATUS``            RW1C    0x400           Events and state, below
0x00C   ``IRQ_ENABLE``        RW      0               Bits 3 to 0 enable the events of ``STATUS``
0x010   ``ACTIVE_WIDTH``      RW      2960            Bits 11 to 0, see below
0x014   ``ACTIVE_HEIGHT``     RW      1848            Bits 10 to 0, see below
0x018   ``SOLVE_LINE``        RW      1               Bits 7 to 0, line starts after the last active
                                                      line at which the solve starts (a write of 0
                                                      to bits 7 to 0 stores 1)
0x01C   ``DEADLINE_LINE``     RW      17              Bits 7 to 0, line starts after the last active
                                                      line at which an unfinished solve aborts (a
                                                      write of 0 to bits 7 to 0 stores 1)
0x020   ``BUDGET``            RW      0xFFFFFFFF      Current budget, units of the record's ``C20``
0x024   ``CURRENT_WEIGHTS``   RW      0x00404040      ``WB`` 23:16, ``WG`` 15:8, ``WR`` 7:0
0x028   ``LUMA_WEIGHTS``      RW      0x0013B736      ``KB`` 23:16, ``KG`` 15:8, ``KR`` 7:0
0x02C   ``FLOOR``             RW      16384           Bits 15 to 0, Q1.15 attenuation floor
0x030   ``ERROR_BOUND``       RW      8192            Bits 15 to 0, Q1.15 weighted-error bound
0x034   ``RELAX``             RW      4096            Bits 15 to 0, Q0.16 relax rate
0x038   ``SEED_LO``           RW      0               Dither seed, bits 31 to 0
0x03C   ``SEED_HI``           RW      0               Dither seed, bits 63 to 32; a write loads the
                                                      automaton
0x040   ``SOLVE_START``       WO      --              Writing bit 0 as 1 requests a software solve;
                                                      reads return zero
0x044   ``SCALE``             RO      32768           Global scale of the result, Q1.15
0x048   ``SOLVE_CYCLES``      RO      0               ``clk`` cycles of the last solve
0x04C   ``FRAME_COUNT``       RO      0               Frame starts since the ``clk`` reset
0x400   ``DEGAMMA_R[i]``      RW      none            ``i`` = 0 to 32, bits 13 to 0, at 0x400 + 4i
0x500   ``DEGAMMA_G[i]``      RW      none            as ``DEGAMMA_R``
0x600   ``DEGAMMA_B[i]``      RW      none            as ``DEGAMMA_R``
0x800   ``REGAMMA_R[i]``      RW      none            ``i`` = 0 to 33, bits 11 to 0, at 0x800 + 4i
0x900   ``REGAMMA_G[i]``      RW      none            as ``REGAMMA_R``
0xA00   ``REGAMMA_B[i]``      RW      none            as ``REGAMMA_R``
0xC00   ``CSF[i]``            RW      none            ``i`` = 0 to 32, bits 15 to 0, at 0xC00 + 4i
0x4000  ``POWER_MAP[n]``      RW      none            Debug window, 2,048 words to 0x5FFC
0x8000  ``ATTEN_X[n]``        RW      none            Debug window, 2,048 words to 0x9FFC, bits 15:0
0xA000  ``ATTEN_Y[n]``        RW      none            Debug window, 2,048 words to 0xBFFC, bits 15:0
======  ====================  ======  ==============  ================================================

Unused bits read as zero. Tables have no reset value and keep their contents
through either reset, so software loads them after power-up. ``SCALE``,
``SOLVE_CYCLES``, ``FRAME_COUNT`` and the read-only bits of ``STATUS`` show
``clk``-domain state and are reset by ``rst_n`` alone.

Accesses to the tables, the debug windows, ``SOLVE_START`` and ``SEED_HI``
have a ``clk``-domain part. Every other register completes in the ``aclk``
domain. A write to ``SEED_HI`` loads the automaton whatever its ``WSTRB``.

Size registers
~~~~~~~~~~~~~~

A write to ``ACTIVE_WIDTH`` rounds the value down to a multiple of 16 and
clamps it to the range 64 to 2960. A write to ``ACTIVE_HEIGHT`` clamps the
value to the range 1 to 1848. The clamp applies to the whole 32-bit value
after merging ``WSTRB``, so a write of 4096 to ``ACTIVE_WIDTH`` gives 2960. The registers read back the clamped value, so
they are never larger than the panel.

Software changes the size in bypass. In the first frame after a change while
enabled, tiles outside the previous grid take whatever the result bank holds.

Status and interrupt
~~~~~~~~~~~~~~~~~~~~

=====  ================  =================================================================
Bit    Name              Meaning
=====  ================  =================================================================
0      ``FRAME``         Set at every frame start (``pix_in_frame_start``)
1      ``SOLVE_DONE``    Set when a solve completes all 32 passes
2      ``OVERRUN``       Set when a solve is aborted at the deadline line or a frame start
3      ``SIZE_ERROR``    Set when a frame's data-enable extent differs from the window
8      ``SOLVE_BUSY``    Read only: a solve is running
9      ``ATTEN_VALID``   Read only: the attenuation-valid flag
10     ``BYPASS``        Read only: the committed mode is bypass
11     ``VBLANK``        Read only: the stream is past the last active line of the frame
12     ``RESULT_BANK``   Read only: the bank holding the result, 0 for X and 1 for Y
=====  ================  =================================================================

Bits 3 to 0 are cleared by writing 1. When a write of 1 and a new event meet in
the same ``aclk`` cycle, the event wins and the bit stays set. A ``clk`` reset
leaves bits 3 to 0 as they are. ``frame_irq`` is a level, high while any bit
of ``STATUS[3:0] & IRQ_ENABLE[3:0]`` is set, and it is driven by a register in
the ``aclk`` domain. Each event sets its bit exactly once, whatever the phase
of the stream against ``aclk``, so a stream of ``n`` frames sets ``FRAME``
``n`` times.

Software solve
~~~~~~~~~~~~~~

A write of 1 to ``SOLVE_START`` bit 0 is accepted with OKAY only while the
committed mode is bypass and no solve is running. The solve then starts with the current register values of size,
budget, floor, bound and relax. Otherwise the write gets SLVERR and nothing
starts. A write with bit 0 clear does nothing and gets OKAY.

Tables
~~~~~~

A table write is accepted only while its reader is idle: while no solve is
running and either the committed mode is bypass or the stream is in vertical
blank. Otherwise it gets SLVERR and the table keeps its value. An access with
a ``clk``-domain part is judged when that part runs: 4 ``clk`` cycles after its
handshake on an idle port, 7 for a table write, and later behind another
access. Table reads are always accepted. The write takes effect in the
``clk`` domain in one cycle, so a pixel or a pass sees either the whole old
entry or the whole new one. Software that rewrites a whole curve in vertical
blank must finish before the next frame start, or the frame is converted with
a mix of old and new entries.

Debug windows
~~~~~~~~~~~~~

The windows give access to the six SRAMs for bring-up and test. The 32-bit
location at window offset ``4e`` is entry ``e``. Word ``n = e >> 2`` lives in
the SRAM of parity ``n mod 2`` at address ``n >> 1``, in lane ``e mod 4``. For
the power map a lane is 32 bits. For the attenuation banks a lane is 16 bits,
in bits 15 to 0 of the AXI word, and bits 31 to 16 read as zero. Entry ``e``
of a window is therefore tile slot ``e`` of the map or bank (slot
``s = 48 * row + column``). Entries 1,536 to 1,631 of the power window are the
partial sums of the accumulator.

A debug access is accepted only while the committed mode is bypass and no
solve is running. Otherwise it gets SLVERR and the SRAM is not touched. A
debug write reads the SRAM word, replaces the lane (with ``WSTRB``) and writes
the word back. A debug access is in flight from its address handshake until its
response is raised, whether or not the master has taken it. While a debug
access is in flight, a frame start that would commit ``ENABLE`` from 0 to 1
keeps the block in bypass for that frame, so the access always completes. The
same holds for a software solve in progress. The port serves a software solve
start and a debug access one after the other, in the order in which they
arrive, so a start is never refused because of a debug access, and a debug
access served after an accepted start gets SLVERR.

Requests that meet
------------------

======================================================  ============================================
Case                                                    Outcome
======================================================  ============================================
Debug access while enabled or during a solve            SLVERR, no SRAM access
Software solve start and debug access                   Served in the order of arrival; a debug
                                                        access after an accepted start gets SLVERR
Debug access in flight at a frame start that enables    Enable is committed at the next frame start
Table write during active lines of an enabled frame     SLVERR, table unchanged
Table write during a solve                              SLVERR, table unchanged
Table write and table read of one entry                 Order of acceptance; reads see the old or the
                                                        new entry whole
W1C of a status bit and a new event, same cycle         Bit stays set
Register write and frame start, same cycle              The write is committed at the next frame start
                                                        if the commit sampled the old value; the
                                                        order is free
``SEED_HI`` write and a pixel at the dither stage       The pixel uses the old state; the seed is
                                                        loaded in place of that step
``clk`` reset during an accepted read or write          The transfer completes with SLVERR
``aclk`` reset during a transfer                        The transfer is lost and the port idles with
                                                        ready low; the master must reset too. The
                                                        lost transfer may or may not take effect,
                                                        and nothing of it acts once the port takes
                                                        transfers again
Either reset asserted                                   ``AWREADY``, ``WREADY`` and ``ARREADY`` low
AXI strobe against the ``aclk`` phase                   Every ``aclk`` strobe acts exactly once in the
                                                        ``clk`` domain
Stream larger than the registers                        Window only reaches the SRAMs; ``SIZE_ERROR``
Read and write arriving in the same cycle               Served one after the other, the read first
Table write accepted just before a frame start          Applied before the frame's first pixel
======================================================  ============================================
