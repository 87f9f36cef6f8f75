Router markers at the stride-table pin edges
============================================

The first detailed route of the placed depth-24 netlist, after the clock tree and a repair on global routes,
ended with 854 markers after five rounds, and the router reported that the count no longer fell. Global routing had
no overflow. Every marker lay on the pin edge of a stride-table macro in the channels of replicas 1, 2 and 3:

=========================== ========= ==========================================
pin edge                    markers   macro
=========================== ========= ==========================================
x = 153.1 um                321       replica 1, low half (pins face west)
x = 169.8 um                399       replica 2, high half (pins face east)
x = 185.8 um                93        replica 2, low half (pins face west)
x = 202.5 um                20        replica 3, high half (pins face east)
elsewhere                   21
=========================== ========= ==========================================

Cause
-----

A register-file pin is a 24 nm square of M4 on the macro's edge, and the macro's own M4 supply stripes end 24 nm
inside it, one stripe for every two or three pins. The router reaches a pin with a via up to M5. Where other nets run on
M5 over the macro next to the edge, it shifts that via one or two tracks inward. The via's M4 enclosure then meets
the stripe ends and the macro's M4 obstruction, which gives metal spacing, end-of-line and corner spacing faults on
M4 (the bulk), and shorts on M6 above them. Pictures of M5 at both ends of the stride row showed the difference.
Channel 0 had a few short M5 wires over its macros, while channel 2 carried a dense run of M5 over the macro and
along its edge, mostly the nets of the hold buffers before the write pins, with long nets such as a wakeup tag among them.

Trials
------

Each trial restarted from the same clock-tree database and routed the whole design.

========================================================== ========= ============================================
trial                                                      markers   note
========================================================== ========= ============================================
first route                                                854
macro nets routed first (``-first_nets``)                  858
wires off the track grid allowed                           854
vias kept inside M4 pins                                   854
M5 capacity cut by 70% within 1.2 um of each pin edge      1,069     global route only, the router ignores it
M5 capacity cut by 60% over each stride-table macro        1,016
M5 capacity cut by 50% over the whole stride-table row     852
M5 obstruction 1.5 um wide along each pin edge             0         kept
========================================================== ========= ============================================

Fix
---

The routing stage puts an M5 obstruction along the pin edge of every macro, 1.5 um wide and over the macro's full
height, stopping 0.06 um short of the edge so that the pins keep their own M5 track for the via. Nets that cross the
macro then keep clear of its pin edge, and the vias stay on the pins. The obstructions overlap the M5 straps of the
macro grid, so the final stage removes them before it writes the database and the DEF, since a check that reads
them would count a supply wire inside an obstruction.

With the obstructions the route ended with no marker after eight rounds (47 s on eight threads). They cost
timing on global routes: before repair the setup slack was -91.8 ps against -59.7 ps without them, and after repair
+27.7 ps against +45.4 ps. The extracted slack of the routed layout is +32.7 ps at SS.

Not checked
-----------

The kit's DRC deck has not yet run on the GDS, so markers that the router's own checker does not know are open.
