Clock tree, routing and the reset-hold ECO
==========================================

We took the placed depth-24 netlist (75,920 cells after placement) through ``make cts route eco finish gds`` on
eight threads, and ran ``signoff run --only slack,electrical,clocks`` on the result. That netlist predates the
change of the reset synchronizer's bypass, so these figures are of the layout before it. The stages took 32 s for the
tree, 2 min for routing, 56 s for the ECO round, 12 s for the final views and 12 s for the GDS merge.

Clock tree
----------

The tree builder had a skew limit of 25 ps, a slew aim of 55 ps at SS and RVT buffers, with clock wires estimated on
M5. It built ``core_clk`` from a root at the middle of the die, whose first two levels split the die west and east
and reach every bank column. Each register-file clock pin sits alone behind its own clock gate, so none had to be
taken off the register tree.

======================================= ====================================
figure                                  value
======================================= ====================================
``core_clk`` sinks, buffers, depth      11,355, 1,335, 7 to 9 levels
``ring_clk`` sinks, buffers             102, 15
``core_clk`` latency (extracted)        SS 350 to 395 ps (mean 371), TT 245 to 279 (257), FF 185 to 217 (195)
largest register clock-pin slew         SS 63.5 ps, TT 51.6 ps, FF 47.2 ps
setup and hold after the tree           -60.6 ps and -45.5 ps, repaired to +54.5 and +15.0 ps
hold buffers of the tree stage          4,777
======================================= ====================================

Routing
-------

Global routing had no overflow with the flow's layers (signals M2 to M7, clock trunks M4 to M7). Detailed routing
first left 854 markers at the stride-table pin edges. The cause and the M5 bands that cured them are in the record
of those markers. With the bands, the route ended with no marker, and the extracted slack was +32.7 ps (setup, SS)
and +8.5 ps (hold, FF) in the flow's mode.

Sign-off slack and the ECO
--------------------------

The first sign-off slack run on that layout failed hold in mode ``shift`` on one path, from ``core_rst_n`` to the
first stage of the core reset synchronizer::

    fail hold/shift/SS: -0.019704 ns (at least 0), core_rst_n to u_core_reset.first_stage$_DFF_P_/D
    fail hold/shift/TT: -0.008639 ns (at least 0), core_rst_n to u_core_reset.first_stage$_DFF_P_/D
    fail hold/shift/FF: -0.00579 ns (at least 0), core_rst_n to u_core_reset.first_stage$_DFF_P_/D

The flow's mode of the constraints takes hold off the reset ports, which are asynchronous in functional operation,
so no stage had seen this path. In scan shift the synchronizers are bypassed and the tester drives reset in step with
the clock, and the synchronizer's first stage is clocked 60 ps after the register that the port budgets refer to.
The ECO stage now loads mode ``shift`` beside the flow's mode, at both corners, and repairs hold in both with a
margin of 15 ps, since the router's extraction read this path 10 ps better than sign-off did (-10.1 against
-19.7 ps at SS). The round added 1,254 hold buffers and rerouted their nets with no marker left.

=============================== =================== ====================
figure                          before the ECO      after the ECO
=============================== =================== ====================
setup, func, SS (sign-off)      met                 +50.5 ps
hold, func and shift, FF        -5.8 ps (shift)     +14.0 ps
hold, func and shift, SS        -19.7 ps (shift)    +21.4 ps
slack items (sign-off)          33 of 36            36 of 36
electrical items                13 of 13            13 of 13
clocks items                    not run to the end  16 of 16
router markers                  0                   0
standard cells                  83,546              84,800
cell area                       15,193 um2 (60%)    15,291 um2 (61%)
=============================== =================== ====================

The clocks check of sign-off, on the layout after the ECO, gave these figures:

=================================================== ===================================================
figure                                              value
=================================================== ===================================================
``core_clk`` mean arrival at the registers          371 ps (SS), 258 ps (TT), 195 ps (FF)
port registers, farthest from the mean              28.3 ps at SS (``u_resteer.g_port[3].word[48]``)
clock skew                                          49.6 ps
largest clock-pin slew at TT                        50.3 ps (limit 60 ps)
``ring_clk`` mean arrival, port registers           86 ps (SS), all within 0.5 ps
=================================================== ===================================================

The worst setup path in sign-off ends at the dispatch buffer's insert position (``u_dispatch.buffer_place``,
+50.5 ps at SS); the flow's own extraction read +33.2 ps there.

The netlist with the new reset bypass
-------------------------------------

The same flow, unchanged, then ran from the new synthesis to GDS. The tree had 1,425 buffers and 21.1 ps of skew
by the builder. Routing again ended with no marker, and the ECO round found the same reset path in mode ``shift``
(-40.6 ps at SS by the router's extraction) and repaired it with 1,207 hold buffers.

======================================= ====================================
figure (router's extraction)            value
======================================= ====================================
setup, SS                               +43.0 ps
hold, FF and SS, both modes             +16.3 ps and +30.3 ps
``core_clk`` latency                    SS 315 to 368 ps (mean 333), TT 219 to 258 (231), FF 163 to 197 (174)
largest register clock-pin slew         SS 76.4 ps, TT 54.7 ps, FF 44.6 ps
standard cells, cell area               85,549, 15,473 um2 (61%)
SLVT share                              2.8%
======================================= ====================================

On this layout ``signoff run --only slack,electrical`` passed both checks: setup +48.1 ps at SS (the dispatch
buffer's ready bits and a bank's wakeup), hold +16.1 ps at FF and +42.1 ps at SS, in both modes. The clocks check
was not run again on it.

Not checked
-----------

The kit's DRC deck, LVS, the placement, routing and grid checks of sign-off, power and IR drop have not run on this
layout yet. The sign-off clocks check took 42 minutes on this layout, most of it in its audit of the port paths. The macros' timing rests on their typical view and is an estimate.
