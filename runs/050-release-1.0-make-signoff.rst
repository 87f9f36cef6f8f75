Release 1.0 rebuilt after the grade's changes
=============================================

The 900 MHz grade changed files that release 1.0 builds from: the constraints
(the grade as a variable, budgets as shares of the period), the synthesis
script and the layout settings (the kit as a variable), the floorplan (the
slot), the repair stage after routing (port buffers), the hand-off script and
the RTL's assertion guard (run 049). This run checks that release 1.0 still
builds and signs off as released.

Run
---

We cloned commit cea35da into an empty folder beside the project's own, with
``build/`` empty, and ran ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=6`` as one command at 06:45 UTC. It ended after 67 minutes with
every step passed but one. The ECO's sign-off was killed by the kernel's
out-of-memory handler after 436 s, at its crossings check, because the grade's
own clean sign-off (run 051) had been started beside it and the two together
took more than the machine's 47 GB. ``eco-signoff`` was then run again alone
on the same build, with the same flags (``make eco-signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8``), after run 051 had ended. It
passed in 38.5 minutes, with the record check.

======================= ========= ======== ============================================
step                    verdict   time     note
======================= ========= ======== ============================================
``eq``                  passed    33 s     synthesized and placed netlists, EQUIVALENT
``eq-final``            passed    18 s     routed netlist, EQUIVALENT
``signoff-level``       passed    2823 s   SIGNOFF PASS lis: 29 passed, 5 N/A, record
                                           check passed
``check-floorplan``     passed    2 s      every floorplan and scan item
``check-banned``        passed    5 s      2, 18 and 35 estimated ECO changes
``check-slvt``          passed    5 s      6.4% SLVT in the routed netlist
``scan-shift``          passed    2 s      96 bits through each of the eight chains
``reset-x``             passed    6 s      RTL and both netlists, three release orders
``scan-shift-timed``    passed    45 s     routed netlist, SS and FF, no check fired
``eco-signoff``         killed    436 s    out of memory beside run 051; repeated
                                           alone: passed, SIGNOFF PASS lis_eco
``eq-eco``              passed    25 s     ECO netlist, EQUIVALENT
``eco-checks``          passed    56 s     ECO netlist: scan shift with and without
                                           delays, four-state reset, 6.3% SLVT
``handoff``             passed    68 s     views of the frozen layout
``eco-handoff``         passed    64 s     views of the ECO
======================= ========= ======== ============================================

The synthesized netlist, the routed DEF and netlist and the ECO's DEF and
netlist are byte for byte those of run 047, so the assertion guard's change
left the netlist as it was and the grade's variables leave release 1.0's flow
as it was. The sign-off figures of ``lis`` equal run 047's: setup +59.2 ps at
SS, hold +13.9 ps at FF, power 80.2 mW, 65,602 synthesized cells.

The sign-off lines of ``lis``::

    PASS  bench        16 of 16 items passed, 608 s
    PASS  slack        36 of 36 items passed, 789 s
    PASS  mutants      2 of 2 items passed, 1684 s
    PASS  clocks       16 of 16 items passed, 2812 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lis: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and of ``lis_eco`` in the repeated step::

    PASS  frozen       7 of 7 items passed, 260 s
    PASS  slack        36 of 36 items passed, 488 s
    PASS  clocks       16 of 16 items passed, 2290 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lis_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal run 047's too: setup +38.4 ps at SS, hold +14.5 ps at FF,
38 changes (0.04%). Two sign-off runs of this size must not run side by side
on this machine; each peaked near 12 GB in one process, with the timer
sessions on top.
