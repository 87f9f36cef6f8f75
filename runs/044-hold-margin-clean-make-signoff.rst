Hold margin of the last repair round, and a clean make signoff
==============================================================

Runs 041 and 042 closed hold at FF with +6.6 ps in the frozen block and +6.4 ps
after the ECO. The cause was in the flow: the routing stage repairs hold with
a 20 ps margin, detailed routing took the worst end at FF down to +4.6 ps, and
the repair round after routing aimed at only 5 ps, so it stopped at +6.7 ps.
The worst ends were scan paths between registers of two gated branches, whose
capture clock arrives 36 ps after the launch clock (``u_dispatch.g_middle[0]``
to ``g_middle[1]``, +6.6 ps at sign-off).

Fix
---

The round after routing now aims at 12 ps (``flow/eco.tcl``). A trial on the
routed database of run 042 (run 044a) took the round alone:

============================ ============== ==============
flow's figure, final stage   margin 5 ps    margin 12 ps
============================ ============== ==============
setup at SS                  +49.2 ps       +49.3 ps
hold at FF                   +6.7 ps        +14.3 ps
standard cells               86,911         87,831
cell area (layout)           15,672 um2     15,750 um2
============================ ============== ==============

The 920 cells are hold buffers, mostly on scan paths.

Clean make signoff
------------------

We cloned commit db9f59d into an empty folder beside the project's own, with
``build/`` empty, and ran ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=8`` as one command. It started at 21:28:24 UTC and ended after
99 minutes 35 seconds with every step passed. Synthesis and the layout to GDS
took 6 minutes, the two sign-off runs 46 and 44 minutes.

======================= ========= ======== ============================================
step                    verdict   time     note
======================= ========= ======== ============================================
``eq``                  passed    33 s     synthesized and placed netlists, EQUIVALENT
``eq-final``            passed    17 s     routed netlist, EQUIVALENT
``signoff-lis``         passed    2738 s   SIGNOFF PASS lis: 28 passed, 6 N/A
``check-floorplan``     passed    2 s      every floorplan and scan item
``check-banned``        passed    6 s      2, 18 and 35 estimated ECO changes, 0 after
                                           the ECO
``check-slvt``          passed    5 s      6.4% SLVT in the routed netlist
``scan-shift``          passed    2 s      96 bits through each of the eight chains
``reset-x``             passed    7 s      RTL and both netlists, three release orders
``eco-signoff``         passed    2629 s   SIGNOFF PASS lis_eco: 29 passed, 5 N/A
``eq-eco``              passed    20 s     ECO netlist, EQUIVALENT
``handoff``             passed    66 s     views of the frozen layout
``eco-handoff``         passed    65 s     views of the ECO
======================= ========= ======== ============================================

The sign-off lines of ``lis``::

    PASS  slack        36 of 36 items passed, 705 s
    PASS  corners      11 of 11 items passed, 705 s
    PASS  ir           2 of 2 items passed, 928 s
    PASS  clocks       16 of 16 items passed, 2726 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lis: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and of ``lis_eco``::

    PASS  slack        36 of 36 items passed, 679 s
    PASS  corners      14 of 14 items passed, 680 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lis_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures that this run recorded.

Figures
-------

================================ ================ ================ ================
figure                           ``lis`` run 042  ``lis`` run 044  ``lis_eco`` 044
================================ ================ ================ ================
setup at SS                      +62.1 ps         +59.2 ps         +38.4 ps
hold at FF                       +6.6 ps          +13.9 ps         +14.5 ps
hold at SS                       +27.3 ps         +39.4 ps         +42.6 ps
clock latency at SS, skew        344 ps, 58 ps    344 ps, 58 ps    354 ps, 62 ps
port skew at SS                  43.4 ps          43.1 ps          46.7 ps
clock slew at TT                 41.2 ps          41.4 ps          44.3 ps
static IR drop (estimate)        0.91%            0.91%            0.91%
power, workload at TT (estimate) 80.1 mW          80.2 mW          80.5 mW
standard cells, routed           86,911           87,831           87,834
wire                             1,059,000 um     1,060,000 um     1,060,000 um
================================ ================ ================ ================

The worst setup path of ``lis`` now runs from ``wku_tag[30]`` to
``g_bank[1].u_bank.entry_ready[6]`` (+69.1 ps in run 042). The stride-table
read to a dispatch counter follows at +62.2 ps (+62.1 ps in run 042). The worst
of ``lis_eco`` still runs from bank 0's free count to bank 3's.

The ECO
-------

The frozen netlist again held 35 banned cells (30 ``FAx1``, 5 ``MAJx2``, all
SLVT) and no nine-input cell. The ECO swapped each to its LVT twin and added
three buffers for slew: 3 added, 0 removed, 35 resized, 38 in all, 0.04% of
the 87,831 frozen standard cells. No start cell moved, and 159 nets were routed
again.

Setup at SS on the paths of the plan's timing risks, read by the layout tool
from sign-off's SS parasitics of each database (its worst setup read +58.7 ps
on the frozen layout, against sign-off's +59.2 ps):

=============================== ============ ============
path                            frozen kit   updated kit
=============================== ============ ============
wakeup tags to a ready flop     +58.7 ps     +47.8 ps
re-steer, AGU result to a bank  +175.1 ps    +130.7 ps
worst of the block              +59.2 ps     +38.4 ps
=============================== ============ ============

Not run
-------

Scan shift and the four-state reset run were made on the frozen routed
netlist only, not on the ECO's. The layout picture was drawn from this run's
routed DEF with ``make layout-picture``.
