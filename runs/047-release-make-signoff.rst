Clean make signoff with the release bars
========================================

Run 044 signed off both levels, but its own checks shifted the scan chains and
ran the four-state reset on the frozen netlist only, without delays, and three
mutants survived. Since then ``make signoff`` also runs scan shift, the timed
scan shift, the four-state reset and the SLVT count on the ECO's netlist
(``eco-checks``), the timed scan shift on the frozen one (run 045), and the
register-file models catch a read of a row written at the same edge (run 046).
This run rebuilds both levels with those changes and applies the release bars
(``--release``), under which nothing may be pending.

Runs
----

We cloned commit 565787e into an empty folder beside the project's own, with
``build/`` empty, and ran ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=8`` as one command. It started at 01:29:23 UTC and ended after
107 minutes with every step passed. Synthesis and the layout to GDS took
about 10 minutes, the two sign-off runs 49 and 43 minutes.

A first attempt of the same commit with ``SIGNOFF_FLAGS="--release
--record"`` failed both sign-off runs at once (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``). The record
of run 044 was kept, and this run compared its figures with it. An earlier
run of commit a253336 with ``--release`` passed ``lis`` (29 passed) and was
stopped during the ECO's sign-off, once the later commits had changed the
checks that it ran. The run table lists both as 047a and 047b, without
figures, since neither sign-off's figures were read.

======================= ========= ======== ============================================
step                    verdict   time     note
======================= ========= ======== ============================================
``eq``                  passed    46 s     synthesized and placed netlists, EQUIVALENT
``eq-final``            passed    25 s     routed netlist, EQUIVALENT
``signoff-lis``         passed    2946 s   SIGNOFF PASS lis: 29 passed, 5 N/A
``check-floorplan``     passed    2 s      every floorplan and scan item
``check-banned``        passed    5 s      2, 18 and 35 estimated ECO changes
``check-slvt``          passed    4 s      6.4% SLVT in the routed netlist
``scan-shift``          passed    2 s      96 bits through each of the eight chains
``reset-x``             passed    6 s      RTL and both netlists, three release orders
``scan-shift-timed``    passed    41 s     routed netlist, SS and FF, no check fired
``eco-signoff``         passed    2571 s   SIGNOFF PASS lis_eco: 30 passed, 4 N/A
``eq-eco``              passed    19 s     ECO netlist, EQUIVALENT
``eco-checks``          passed    50 s     ECO netlist: scan shift with and without
                                           delays, four-state reset, 6.3% SLVT
``handoff``             passed    65 s     views of the frozen layout
``eco-handoff``         passed    65 s     views of the ECO
======================= ========= ======== ============================================

The sign-off lines of ``lis``::

    PASS  slack        36 of 36 items passed, 833 s
    PASS  corners      11 of 11 items passed, 833 s
    PASS  ir           2 of 2 items passed, 1252 s
    PASS  mutants      2 of 2 items passed, 1496 s
    PASS  clocks       16 of 16 items passed, 2935 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lis: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and of ``lis_eco``::

    PASS  frozen       7 of 7 items passed, 388 s
    PASS  slack        36 of 36 items passed, 832 s
    PASS  corners      14 of 14 items passed, 832 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lis_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check, which run 044 could not make since it wrote the record,
passes at both levels.

Figures
-------

The flow's inputs are those of run 044, and every layout figure came out the
same.

================================ ================ ================
figure                           ``lis``          ``lis_eco``
================================ ================ ================
setup at SS                      +59.2 ps         +38.4 ps
hold at FF                       +13.9 ps         +14.5 ps
hold at SS                       +39.4 ps         +42.6 ps
clock latency at SS, skew        344 ps, 58 ps    354 ps, 62 ps
port skew at SS                  43.1 ps          46.7 ps
clock slew at TT                 41.4 ps          44.3 ps
static IR drop (estimate)        0.91%            0.91%
power, workload at TT (estimate) 80.2 mW          80.5 mW
standard cells, routed           87,831           87,834
ECO changes                                       38 (0.04%)
mutants caught                   29 of 30         29 of 30
control mutants caught           19 of 20         19 of 20
================================ ================ ================

The two survivors are those that run 046 shows no legal stimulus can reach.

The timed scan shift of the ECO's netlist reads the ECO's SDF, written with
the updated kit's extraction rules. Its FF SDF holds one negative delay,
-0.53 ps, which the simulator sets to zero (run 045)::

    timed shift SS: 8 chains right, no timing-check violation; 86673 cells, 2288842 paths, 303757 of 304162 wires (405 into output ports), 488134 checks (11425 negative-limit conflicts)
    timed shift FF: 8 chains right, no timing-check violation; 86673 cells, 2289620 paths, 303757 of 304162 wires (405 into output ports), 488134 checks (11425 negative-limit conflicts); 1 negative delays clamped, none below -0.530 ps

Not run
-------

The self-tests of the project's checks are not part of ``make signoff``. That
of the timed scan shift was run on the layout of run 044 (run 045), and the
others in earlier runs. Capture cycles of scan are not simulated, and no ATPG
has been run.
