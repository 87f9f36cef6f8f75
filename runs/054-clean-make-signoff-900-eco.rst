Clean make signoff-900-eco: release 1.2 from a clean checkout
=============================================================

Runs 052 and 053 signed off the base with spare cells and its metal-only ECO
on the project's working build, step by step. This run builds both from a
clean checkout with release 1.2's one command, at the release bars.

Run
---

We cloned commit 71ffeca into an empty folder beside the project's own, with
``build/`` empty, and ran ``make signoff-900-eco SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=6`` as one command at 17:22 UTC. It built release 1.0's
synthesis and layout to its routed DEF (the slot and the pins' reference),
the updated kit's views, the base ``lis_900_spares`` with its sign-off and
own checks, and then the ECO ``lis_900_eco`` on the base's routed database
with its sign-off and own checks. Two other clean clones ran beside it (runs
055 and 056), and every whole sign-off run of the three took one lock in
turn (run 055 says how). The command ended after 214 minutes with every
step passed. The base's sign-off ran from 17:36 to 18:28 UTC without waiting;
the ECO's waited 82 minutes for runs 055 and 056 and ran from 19:58 to 20:55
UTC, so the command's own work took about 130 minutes.

A first start at 17:06 in a folder whose parent holds no locked limits was
stopped at the base's sign-off, since sign-off's ``lock`` check could compare
nothing there (it printed N/A), and the clone was made again beside the
project's own.

The base, ``lis_900_spares``:

======================= ========= ======== ============================================
step                    verdict   time     note
======================= ========= ======== ============================================
``eq``                  passed    28 s     synthesized and placed netlists, EQUIVALENT
``eq-final``            passed    17 s     routed netlist with the 110 clock-gate
                                           copies folded, EQUIVALENT
``signoff-level``       passed    3125 s   SIGNOFF PASS lis_900_spares: 30 passed,
                                           4 N/A, record check passed
``check-floorplan``     passed    1 s      every floorplan and scan item
``check-banned``        passed    5 s      no banned cell
``check-slvt``          passed    4 s      13.8% SLVT in the routed netlist
``scan-shift``          passed    2 s      96 bits through each of the eight chains
``reset-x``             passed    5 s      RTL and both netlists, three release orders
``scan-shift-timed``    passed    38 s     routed netlist, SS and FF SDF, no check fired
``handoff``             passed    55 s     the base's views
======================= ========= ======== ============================================

The ECO, ``lis_900_eco`` (the patch, its synthesis, the cone search, the
mapping with its planted wrong mapping failing as it should, a trial route,
the spare buffers on long wires and the routing of the touched nets took 8
minutes between the two sign-offs):

======================= ========= ======== ============================================
step                    verdict   time     note
======================= ========= ======== ============================================
``eq-synth``            passed    14 s     patched synthesis against the patched RTL,
                                           EQUIVALENT
``eq-final``            passed    18 s     routed ECO netlist, copies folded and the
                                           taken flop named, EQUIVALENT
``signoff-level``       passed    8301 s   SIGNOFF PASS lis_900_eco: 30 passed, 4 N/A,
                                           record check passed (82 minutes of it
                                           waiting for the lock)
``eco-own-checks``      passed    42 s     scan shift of the eight chains without and
                                           with SS and FF delays, four-state reset,
                                           no banned cell, 13.8% SLVT
``eco-record``          passed    6 s      104 nets changed; M1 to M5 and V1 to V4,
                                           M6 and V5 on 2 nets, M7 and V6 on 1, M8
                                           and M9 unchanged
``handoff``             passed    57 s     the ECO's views
======================= ========= ======== ============================================

The sign-off lines of the base::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 236 s
    PASS  slack        36 of 36 items passed, 660 s
    PASS  ir           2 of 2 items passed, 1341 s
    PASS  mutants      2 of 2 items passed, 1497 s
    PASS  clocks       16 of 16 items passed, 3114 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lis_900_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

and of the ECO::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 238 s
    PASS  slack        36 of 36 items passed, 694 s
    PASS  ir           2 of 2 items passed, 1070 s
    PASS  mutants      2 of 2 items passed, 1520 s
    PASS  clocks       16 of 16 items passed, 3385 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lis_900_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Against runs 052 and 053
------------------------

The base's synthesized netlist, routed DEF and netlist, the ECO's taken
spares and its routed DEF and netlist are byte for byte those of the working
build that runs 052 and 053 signed off, and so are the figures.

================================== ==================== ====================
figure                             ``lis_900_spares``   ``lis_900_eco``
================================== ==================== ====================
port registers about their mean    19.1 ps              19.3 ps
setup at SS                        +52.4 ps             +52.2 ps
hold at FF                         +12.0 ps             +11.1 ps
power at the workload              90.3 mW              90.3 mW
spares taken                       n/a                  45 of 1,064
nets rerouted (goal <= 150)        n/a                  104
cells added, removed, resized      n/a                  0, 0, 0 (none moved)
================================== ==================== ====================

Sign-off counts 30 checks passed at each level here against 29 in runs 052
and 053: those runs wrote the record (``--record``), so their ``record`` check
was not applicable, and here it compares every figure with that record.
