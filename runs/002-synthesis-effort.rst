Synthesis at high effort
========================

The first synthesis ran at the tool's medium effort. At high effort the tool also builds at medium effort and keeps
the better result by its own layout estimate, in about 2.5 times the run time (30 s against 13 s on four threads).
We compared both on the same RTL, constraints and cell bans.

=================================== ================ ================ ================
figure                              depth 32 medium  depth 32 high    depth 24 high
=================================== ================ ================ ================
standard cells                      78,054           72,903           61,541
standard-cell area (um2)            11,222           10,958           9,281
LVT cells                           3,092            2,566            2,055
SLVT cells                          278              217              228
SLVT share                          0.36%            0.30%            0.37%
slack by the layout estimate        +1 ps            +1 ps            +3 ps
=================================== ================ ================ ================

High effort gave 6.6% fewer cells and 2.4% less area at the same estimated slack, so the synthesis script now runs
at high effort. The depth-24 netlist is still 23% above the planned 50,000 cells.

The worst ideal-clock slack fell from -71 ps to -191 ps. That figure leaves out the buffers that layout puts on wide
nets, and its worst path is now a wakeup tag (``wku_tag[21]``) whose port drives 45 pins before any buffer, into
``u_dispatch.buf_ready``. The layout estimate, which counts those buffers, still has the wakeup paths as the latest,
met by 1 ps. We take the estimate as the figure of record and read the ideal-clock paths for their logic depth.

The specification derives a least depth of 20 for the reserve rule, or 23 with the count that the RTL uses now
(a floor ``R`` of 21), and notes that a depth below 27 needs the count that gives 18. We therefore also synthesized
depth 27 at high effort: 66,475 standard cells, 9,955 um2, SLVT 176 cells, +5 ps by the estimate.

============= ============== ================
depth         standard cells over 50,000
============= ============== ================
24            61,541         23%
27            66,475         33%
32            72,903         46%
============= ============== ================

Every depth of the range stays above the plan, so the nearest is the least depth that the reserve rule allows: 24
with the count that gives a floor of 18, else 27. The choice rests with the RTL's reserve count and is not made here.

The depth-32 netlist at high effort was proved equal to the RTL (exit 0). The netlists at 24 and 27 were not proved.
