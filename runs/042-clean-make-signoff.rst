Clean make signoff: both levels signed off
==========================================

We cloned commit 078168f into an empty folder beside the project's own, with
``build/`` empty, and ran ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=8`` as one command. It started at 16:20:03 UTC and ended after
124 minutes 50 seconds with every step passed. Synthesis and the layout to GDS
took about 20 minutes, the two sign-off runs 59 and 51 minutes.

======================= ========= ======== ============================================
step                    verdict   time     note
======================= ========= ======== ============================================
``eq``                  passed    53 s     synthesized and placed netlists, EQUIVALENT
``eq-final``            passed    28 s     routed netlist, EQUIVALENT
``signoff-lis``         passed    3558 s   SIGNOFF PASS lis: 28 passed, 6 N/A
``check-floorplan``     passed    3 s      every floorplan and scan item
``check-banned``        passed    6 s      2, 18 and 35 estimated ECO changes
``check-slvt``          passed    7 s      6.4% SLVT in the routed netlist
``scan-shift``          passed    2 s      96 bits through each of the eight chains
``reset-x``             passed    9 s      RTL and both netlists, three release orders
``eco-signoff``         passed    3069 s   SIGNOFF PASS lis_eco: 29 passed, 5 N/A
``eq-eco``              passed    24 s     ECO netlist, EQUIVALENT
``handoff``             passed    78 s     views of the frozen layout
``eco-handoff``         passed    75 s     views of the ECO
======================= ========= ======== ============================================

The sign-off lines of ``lis``::

    PASS  crossings    8 of 8 items passed, 250 s
    PASS  electrical   13 of 13 items passed, 1037 s
    PASS  slack        36 of 36 items passed, 1040 s
    PASS  clocks       16 of 16 items passed, 3542 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lis: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and of ``lis_eco``::

    PASS  frozen       7 of 7 items passed, 484 s
    PASS  slack        36 of 36 items passed, 904 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lis_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check only wrote the figures in this run, as ``--record`` asks.
``runs/signoff.csv`` holds them, so a later run of the same commit compares
against this one. The layout was the same as that of run 041, netlist for
netlist.

Figures
-------

================================ ================ ================
figure                           ``lis``          ``lis_eco``
================================ ================ ================
setup at SS                      +62.1 ps         +38.6 ps
hold at FF                       +6.6 ps          +6.4 ps
hold at SS (shift)               +27.3 ps         +27.3 ps
clock latency at SS, skew        344 ps, 58 ps    353 ps, 63 ps
port skew at SS                  43.4 ps          47.2 ps
clock slew at TT                 41.2 ps          not read
static IR drop (estimate)        0.91%            0.91%
power, workload at TT (estimate) 80.1 mW          80.5 mW
standard cells, routed           86,911           86,914
wire                             1,059,000 um     1,059,000 um
================================ ================ ================

The worst setup path of ``lis`` runs from a stride-table macro's read data to
a dispatch counter. That of ``lis_eco`` runs from bank 0's free count to bank
3's, across the die.

The ECO
-------

The frozen netlist holds 35 banned cells, all SLVT arithmetic cells (30
``FAx1``, 5 ``MAJx2``) and no nine-input cell, so the nine-input replacement
had nothing to act on. The ECO swapped each adder cell to its LVT twin and
added three buffers for slew. Setup on the updated kit read +26.2 ps in the
layout tool's timing, over the ECO's 25 ps aim, so setup repair changed
nothing, and hold repair found no end under 5 ps.

======================== ====== ======
banned cells             before after
======================== ====== ======
nine-input, every Vt     0      0
``FAx1`` SLVT            30     0
``MAJx2`` SLVT           5      0
======================== ====== ======

Changes: 3 added, 0 removed, 35 resized (the Vt swaps), 38 in all, 0.04% of
the frozen standard cells. No start cell moved, and 332 nets were routed again
by sign-off's count.

Setup at SS on the paths of the plan's timing risks, read by the layout tool
from sign-off's SS parasitics of each database (its worst setup read +62.4 ps
on the frozen layout, against sign-off's +62.1 ps):

=============================== ============ ============
path                            frozen kit   updated kit
=============================== ============ ============
wakeup tags to a ready flop     +65.7 ps     +54.1 ps
re-steer, AGU result to a bank  +175.3 ps    +131.7 ps
worst of the block              +62.1 ps     +38.6 ps
=============================== ============ ============

Not run
-------

Scan shift and the four-state reset run were made on the frozen routed
netlist only, not on the ECO's.
