Run 008: timing repair on the routed database
=============================================

Run 007 left 26 setup endpoints and 31 nets over the slew limit after
extraction, and two router markers at SRAM data pins. We added a repair stage
between detailed routing and the final database (``flow/eco.tcl``, ``make
eco``). It reads the routed database with its SPEF at both corners, takes the
fill out, runs ``repair_design``, ``repair_timing -setup`` with a 10 ps margin
and ``repair_timing -hold`` with a 5 ps margin, and legalizes only the new and
resized cells while every other cell is locked. Then it destroys the wires of
every net whose pins changed or whose cells are new or resized, and of the
nets named by the router's last markers, puts the fill back and runs the
detailed router again.

On run 007's database the repair found what the reports predicted:

==============================  ==========  ==========
Item                            Before      After
==============================  ==========  ==========
Setup WNS at SS (ps)            -42.1       +17.9
Setup TNS at SS (ps)            -181.5      0
Hold WNS (ps)                   +2.4        +5.1
Nets over the slew limit        31          0
==============================  ==========  ==========

These are the repair's own figures, with the SPEF of run 007 on unchanged nets
and no wire on the new ones. It sized 9 cells (8 to a faster Vt, 1 up), added
31 buffers for slew and 8 for hold, and sent 100 nets back to the router. Of
the 100,357 fillers placed again, 100,279 came back as they were.

The first attempt was killed by the kernel for memory after 35 minutes, in
the router's second iteration, because a sign-off run shared the machine; the
router's pass over the whole block needed 34 GB. Its first iteration had ended
with 3,141 markers, most of them M1 and M2 spacing around the changed nets. A
second attempt was started on an otherwise idle machine and was still in
the router's second iteration when the machine's session ended, so it never
finished. Nothing here has been judged by sign-off. Run 009 rebuilt the
block with the causes fixed before routing instead.
