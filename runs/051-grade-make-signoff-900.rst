Clean make signoff-900 of the 900 MHz grade
===========================================

Run 048 signed off the grade on the layout of the working build and recorded
its figures. This run builds the grade from a clean checkout with one command,
with the release bars, and compares its figures with that record.

Run
---

We cloned commit f55f8a2 into an empty folder beside the project's own, with
``build/`` empty, and ran ``make signoff-900 SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=6`` as one command at 07:26 UTC. It built release 1.0's
synthesis and layout to its routed DEF (the slot and the reference of the
pins), the updated kit's views, and then the grade, and ended after 73 minutes
with every step passed. Release 1.0's clean sign-off (run 050) ran beside it
for the first part.

======================= ========= ======== ============================================
step                    verdict   time     note
======================= ========= ======== ============================================
``eq``                  passed    38 s     synthesized and placed netlists, EQUIVALENT
``eq-final``            passed    22 s     routed netlist, EQUIVALENT
``signoff-level``       passed    3281 s   SIGNOFF PASS lis_900: 30 passed, 4 N/A,
                                           record check passed
``check-floorplan``     passed    1 s      every floorplan and scan item
``check-banned``        passed    5 s      no banned cell in any of the three netlists
``check-slvt``          passed    4 s      11.2% SLVT in the routed netlist
``scan-shift``          passed    2 s      96 bits through each of the eight chains
``reset-x``             passed    6 s      RTL and both netlists, three release orders
``scan-shift-timed``    passed    41 s     routed netlist, SS and FF SDF, no check fired
``handoff``             passed    56 s     the grade's views
======================= ========= ======== ============================================

The sign-off lines::

    PASS  frozen       4 of 4 items passed, 323 s
    PASS  slack        36 of 36 items passed, 804 s
    PASS  ir           2 of 2 items passed, 1532 s
    PASS  mutants      2 of 2 items passed, 1760 s
    PASS  clocks       16 of 16 items passed, 3267 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lis_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

The synthesized netlist and the routed DEF and netlist are byte for byte those
of run 048, and every figure equals the record: setup +19.3 ps at SS, hold
+13.0 ps at FF, power 88.9 mW, 65,448 synthesized and 91,166 routed cells,
the port registers within 55.52 ps of their mean arrival. The views' clock to
output of the issue and credit ports equals the integration notes' table.
