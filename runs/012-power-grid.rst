Power grid density and via stacks
=================================

The first grid had M8 and M9 straps of 1.6 um every 10.8 um for each net, full via arrays in the stacks from the
M5 straps to M8, and no straps of the macros' own. We estimated its drop after placement with the grid analysis of
the router at the slow corner's 0.63 V, fed from the M9 pins, with the timer's default activity (74 mW, 65% of it
in the macros' clock pins). That power is not the workload's, so the figures rank the grid's weak spots and do not
stand for sign-off.

The drop was 9.3% on VDD, far over the specification's 3%, and all of it sat at the payload macros. A macro takes
its current through the M4 straps of its supply pins, and a 6 um macro had one VDD strap of the core's M5 over it,
fed from one M8 strap. The full via arrays under the 1.6 um M8 straps also blocked 25 M6 tracks at each stack.

We changed three things: each macro gets M5 straps of its own every 1.2 um, stacked straight up to M8; the M8 and
M9 meshes go to 5.4 um for each net; and a stack holds at most four rows of cuts, which keeps its M6 and M7 pads to
a few tracks. We first rebuilt the grid variants on one placed design of the depth-32 netlist, without placing
again, and then ran the whole flow on the depth-24 netlist with the first grid and with the chosen one.

========================================== ============ ============
grid, on the placed depth-32 netlist       VDD drop     VSS drop
========================================== ============ ============
first grid                                 9.9%         5.9%
macro straps, M8/M9 every 10.8 um          4.0%         1.2%
macro straps, M8/M9 every 5.4 um           0.8%         0.7%
the same, stacks of at most 2 rows         2.1%         1.8%
the same, stacks of at most 4 rows         1.5%         1.2%
========================================== ============ ============

=============================== ============= ==============================
whole flow, depth-24 netlist    first grid    chosen grid
=============================== ============= ==============================
VDD drop (estimate)             9.3%          1.6%
VSS drop (estimate)             6.2%          1.2%
die above 100% of routing fill  23.7%         20.6%
M6 use in global route          46.6%         47.6%
worst setup slack (placed)      +82 ps        +74 ps
=============================== ============= ==============================

The chosen grid also leaves less of the die over its routing capacity, since the first grid's full via arrays
took more M6 tracks than the denser mesh's short stacks. The slack difference lies within the spread of one
placement to the next.

Not checked
-----------

The drop under the workload, with the specification's 3 mW and 1.5 mW on the macros, is for sign-off. The via
stacks and the new mesh have not yet passed the kit's DRC deck, which needs a routed layout.
