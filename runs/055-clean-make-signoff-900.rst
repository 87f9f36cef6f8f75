Clean make signoff-900 on release 1.2's scripts
===============================================

Release 1.2 changed flow scripts that every level shares (settings, stitch,
tree, routing, repair and final stages), each change acting only where a
level's settings call for it. Run 052 showed that release 1.1's layout still
rebuilds byte for byte. This run signs it off again with one command from a
clean checkout.

Run
---

We cloned commit 71ffeca into an empty folder beside the project's own, with
``build/`` empty, and ran ``make signoff-900 SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=6`` as one command at 17:22 UTC. Two other clean clones ran
beside it (runs 054 and 056). Since two whole sign-off runs of this size do
not fit the machine's memory together (run 050), every whole sign-off run of
the three clones took one lock in turn, given on the command line as
``SIGNOFF=`` a queue command that runs ``signoff`` under ``flock`` (runs with
``--only`` or ``--early`` did not wait). The command ended after 120 minutes
with every step passed. Its sign-off waited 52 minutes for run 054's base and
then ran from 18:28 to 19:20 UTC.

======================= ========= ======== ============================================
step                    verdict   time     note
======================= ========= ======== ============================================
``eq``                  passed    28 s     synthesized and placed netlists, EQUIVALENT
``eq-final``            passed    16 s     routed netlist, EQUIVALENT
``signoff-level``       passed    6252 s   SIGNOFF PASS lis_900: 30 passed, 4 N/A,
                                           record check passed (52 minutes of it
                                           waiting for the lock)
``check-floorplan``     passed    2 s      every floorplan and scan item
``check-banned``        passed    4 s      no banned cell in any of the three netlists
``check-slvt``          passed    5 s      11.2% SLVT in the routed netlist
``scan-shift``          passed    1 s      96 bits through each of the eight chains
``reset-x``             passed    6 s      RTL and both netlists, three release orders
``scan-shift-timed``    passed    38 s     routed netlist, SS and FF SDF, no check fired
``handoff``             passed    56 s     the grade's views
======================= ========= ======== ============================================

The sign-off lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 240 s
    PASS  slack        36 of 36 items passed, 731 s
    PASS  ir           2 of 2 items passed, 1176 s
    PASS  mutants      2 of 2 items passed, 1478 s
    PASS  clocks       16 of 16 items passed, 3121 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lis_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

The synthesized netlist and the routed DEF and netlist (SHA-256 of
``build/lis_900/pnr/final.def`` starts 20027207d600, of ``final.v``
4b3232c5f61f) are byte for byte those of the project's working build, which
run 052 found equal to run 051's, and so is release 1.0's routed DEF built
for the slot (4f77cb96bdc9). Every figure equals the record: setup
+19.3 ps at SS, hold +13.0 ps at FF, power 88.9 mW, 65,448 synthesized cells.
Two mutants survive, the same two as in run 046, and the mutants check
passes with them, as before.
