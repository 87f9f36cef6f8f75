Clean make signoff of release 1.0 on release 1.2's scripts
==========================================================

Release 1.2 changed flow scripts that every level shares, each change acting
only where a level's settings call for it, and run 052 showed that release
1.0's layout and ECO database still rebuild byte for byte. This run signs
release 1.0 off again with one command from a clean checkout.

Run
---

We cloned commit 71ffeca into an empty folder beside the project's own, with
``build/`` empty, and ran ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=6`` as one command at 17:31 UTC, beside runs 054 and 055, with
every whole sign-off run of the three taking one lock in turn (run 055 says
how). The command ended after 241 minutes with every step passed. Its
sign-off of ``lis`` waited for the lock until 19:20 UTC and ran for 38
minutes; that of ``lis_eco`` waited until 20:55 UTC and ran for 35
minutes. The command's own work took about 100 minutes.

======================= ========= ======== ============================================
step                    verdict   time     note
======================= ========= ======== ============================================
``eq``                  passed    27 s     synthesized and placed netlists, EQUIVALENT
``eq-final``            passed    15 s     routed netlist, EQUIVALENT
``signoff-level``       passed    8415 s   SIGNOFF PASS lis: 29 passed, 5 N/A, record
                                           check passed (most of it waiting for the
                                           lock)
``check-floorplan``     passed    2 s      every floorplan and scan item
``check-banned``        passed    4 s      2, 18 and 35 estimated ECO changes
``check-slvt``          passed    5 s      6.4% SLVT in the routed netlist
``scan-shift``          passed    1 s      96 bits through each of the eight chains
``reset-x``             passed    5 s      RTL and both netlists, three release orders
``scan-shift-timed``    passed    35 s     routed netlist, SS and FF, no check fired
``eco-signoff``         passed    5443 s   SIGNOFF PASS lis_eco: 30 passed, 4 N/A,
                                           record check passed (most of it waiting)
``eq-eco``              passed    16 s     ECO netlist, EQUIVALENT
``eco-checks``          passed    42 s     ECO netlist: scan shift with and without
                                           delays, four-state reset, 6.3% SLVT
``handoff``             passed    54 s     views of the frozen layout
``eco-handoff``         passed    54 s     views of the ECO
======================= ========= ======== ============================================

The sign-off lines of ``lis``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 647 s
    PASS  ir           2 of 2 items passed, 1194 s
    PASS  mutants      2 of 2 items passed, 1446 s
    PASS  clocks       16 of 16 items passed, 2262 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lis: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and of ``lis_eco``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 259 s
    PASS  slack        36 of 36 items passed, 578 s
    PASS  ir           2 of 2 items passed, 1154 s
    PASS  mutants      2 of 2 items passed, 1448 s
    PASS  clocks       16 of 16 items passed, 2089 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lis_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The synthesized netlist, the routed DEF and netlist (SHA-256 of
``build/pnr/final.def`` starts 4f77cb96bdc9, of ``final.v`` 6e0bbbe0da01)
and the ECO's stage database and DEF are byte for byte those of the
project's working build, which run 052 found equal to run 050's. The figures
equal the record: setup +59.2 ps at SS, hold +13.9 ps at FF, power 80.2 mW,
65,602 synthesized cells, and for the ECO setup +38.4 ps at SS, hold +14.5 ps
at FF and 38 changes (3 added, 35 resized, 0.04%).
