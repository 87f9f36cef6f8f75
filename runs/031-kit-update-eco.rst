Kit update and its ECO on the signed-off database
=================================================

``make kit-update`` wrote the updated views from the kit's files: 29 banned cells
(24 nine-input AO, AOI, OA and OAI cells over the Vt flavours, and 5 SLVT adder
cells), the layer RC with capacitance raised by 10% on M1 to M3 and 8% on M4 to
M7, and the extraction rules with every capacitance column of those layers scaled
the same way (2,005 rows). Its log keeps one row of each layer::

    kit_update: setRC M2           capacitance 1.84542E-01 -> 2.02996E-01 (x1.10)
    kit_update: setRC M5           capacitance 1.71593E-01 -> 1.85320E-01 (x1.08)
    kit_update: rules Metal 2 OVER 0, spacing 0.018: coupling 9.61991e-05 -> 0.000105819, fringe 8.84607e-06 -> 9.73068e-06, resistance 0.0148563 kept (x1.10)

``make eco-layout`` then ran the ECO on the database of run 030. The frozen
design has no banned instance, since synthesis and layout never chose those
cells. The added capacitance took setup at SS from +37.6 to +18.3 ps and hold at
FF from +13.4 to +13.1 ps in the flow's timing. Hold was under the ECO's margin of
15 ps, so the repair padded it, and nothing else changed::

    changes: 2 added, 0 removed, 3 resized, 5 in all, 0.01% of the frozen standard cells (at most 10%)
    start cells moved: 2, nets routed again: 10
    router markers 0 after the route, 0 in the final check, wiring faults 0

A first ``--only frozen`` run (row 036 of the run table) failed on placement, because two of the resized
hold buffers had outgrown their sites and moved by about 7 um. The frozen table
now excepts the frozen flow's hold buffers, with the reason, and every other
start cell, the macros among them, must keep its place.

Before the rebuild of run 030, the update broke nothing on the older layout,
the ECO changed no cell, and its DEF equalled the frozen one, which the frozen
check refuses to compare. That case would come back on a layout with more
margin.

Sign-off
--------

``signoff run signoff/lis_eco.toml -j 6 --record`` (with the frozen design's
85,585 standard cells given as ``frozen_cells``) took 57 minutes and ended in
SIGNOFF PASS. It wrote the ECO's rows of ``runs/signoff.csv``.

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 89 s
    PASS  size         2 of 2 items passed, 101 s
    PASS  design       14 of 14 items passed, 113 s
    PASS  structure    6 of 6 items passed, 132 s
    PASS  grid         7 of 7 items passed, 156 s
    PASS  frozen       8 of 8 items passed, 395 s
    PASS  equiv        6 of 6 items passed, 576 s
    PASS  lvs          7 of 7 items passed, 628 s
    PASS  rtl          6 of 6 items passed, 839 s
    PASS  bench        16 of 16 items passed, 844 s
    PASS  parasitics   3 of 3 items passed, 894 s
    PASS  electrical   13 of 13 items passed, 894 s
    PASS  slack        36 of 36 items passed, 896 s
    PASS  corners      14 of 14 items passed, 896 s
    PASS  crossings    8 of 8 items passed, 969 s
    PASS  coverage     6 of 6 items passed, 1212 s
    PASS  power        4 of 4 items passed, 1331 s
    PASS  macros       11 of 11 items passed, 1335 s
    PASS  routing      6 of 6 items passed, 1561 s
    PASS  gatesim      24 of 24 items passed, 1568 s
    PASS  ir           2 of 2 items passed, 1635 s
    PASS  drc          3 of 3 items passed, 1905 s
    PASS  mutants      2 of 2 items passed, 2057 s
    PASS  exceptions   3 of 3 items passed, 3102 s
    PASS  clocks       16 of 16 items passed, 3102 s
    PASS  constrained  19 of 19 items passed, 3102 s
    PASS  sdc          21 of 21 items passed, 3103 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lis_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

======================================= ================= =====================
figure                                  frozen (run 030)  ECO, updated kit
======================================= ================= =====================
setup, func, SS                         +51.8 ps          +35.9 ps
hold, func, FF                          +6.8 ps           +12.6 ps
hold, func, SS                          +21.8 ps          +24.7 ps
wire capacitance at SS                  204.5 pF          222.4 pF
clock-pin slew at TT                    45.4 ps           47.3 ps
port skew, core_clk, SS                 40.0 ps           44.1 ps (limit 62.5)
IR drop VDD                             0.91%             0.91%
power at TT on the workload             79.7 mW           80.1 mW
cells added / removed / resized         .                 2 / 0 / 3
share of standard cells changed         .                 0.006% (limit 10%)
banned instances                        0                 0
======================================= ================= =====================

The worst setup path after the update runs from the reserve counters into the
dispatch buffer's placement (``u_reserve.pending[1][0]`` to
``u_dispatch.buffer_place[17][4]``), and the wakeup path of run 030 lies behind
it. Hold at FF rose from +6.8 to +12.6 ps at sign-off, and its worst end is still
an AGU input port (``agu_word[26]``). Which of the five changes moved it was not
traced.
