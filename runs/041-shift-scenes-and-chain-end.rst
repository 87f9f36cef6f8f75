Chain end, shift scenes without wires, and the ECO's moved cells
================================================================

Runs 039 and 040 failed sign-off on two items and the ECO's frozen check on a
third. This run found the causes, changed the flow and the ECO script, and
judged the result with partial sign-off runs (``--only``). The clean ``make
signoff`` of the same commit is a run of its own.

Causes
------

- Crossings. Scan chain 7 ended on ``u_ring_node.u_core_reset_sync.first_stage``.
  The stitcher found first stages by a search back from D through one gate,
  and this first stage's D lies two gates behind the other domain. The
  synchronizer wrappers name their sampling register ``first_stage``, so the
  stitcher and the floorplan check now take every register of that name as a
  first stage, whatever lies ahead of its D. Chain 7 ends on the second stage.
  The check's self-test gained a fault that puts this first stage at the end
  of chain 7, and the check fails on it.
- Electrical. The repair stage after routing defines two shift scenes after
  it has extracted the wires, and a scene defined after an extraction has no
  parasitics. The shift scenes therefore timed every wire as zero. The
  dispatch tag input register read +31.9 ps of hold in the functional scene
  at FF and -20.8 ps in the shift scene, where the input port, the tag wire
  and the clock wires all read 0 ps. Hold repair padded every end that missed
  only there. In run 040 the stage found 1,785 ends and added 3,798 hold
  buffers, each beside its far load, and 22 of their input wires were over the
  slew limit. The stage now extracts again once every scene exists.
- Frozen placement. Slew repair in the ECO sized two start cells wider, and
  they moved to find room. The ECO now holds every start cell's size through
  slew and hold repair, which then buffer, and lets setup repair only swap
  Vt, so no start cell changes width.

Trials
------

Each trial rebuilt the layout from the scan stitch or from routing. The
first three changed the margins before the shift scenes were understood.

===== ============================================ ============ ============ ======= =========
trial change                                       ends padded  hold buffers markers  result
===== ============================================ ============ ============ ======= =========
040   (start: route hold margin 10, stage 15)      1,785        3,798        0       22 slew
v15   first stages by name, route hold 20          1,560        3,452        338     stopped
v16   the stage's hold margin 5                    739          1,938        226     stopped
v17   three hold passes on global routes           824          2,178        239     stopped
v18   shift scenes extracted                       2            198          0       kept
===== ============================================ ============ ============ ======= =========

In v15 to v17 the hold buffers crowded the stride-table pins (226 to 338
router markers, shorts around x = 220 to 227 um, y = 53 to 60 um). The three
hold passes of v17 took setup at global route from +10.2 ps to -22.0 ps and
were taken back. The route stage keeps a hold margin of 20 ps and a second
slew repair after hold. The stage after routing keeps 5 ps, since flow and
sign-off agree within 2 ps at FF (run 039).

Flow figures of v18 (layout tool's extraction)::

    before: slow       setup     41.0 ps, hold   15.2 ps
    before: fast       setup    285.1 ps, hold    4.6 ps
    before: shift_slow setup   3364.2 ps, hold    2.6 ps
    before: shift_fast setup   3607.6 ps, hold   -2.8 ps
    router markers after the round: 0
    after:  slow       setup     49.2 ps, hold   32.6 ps
    after:  fast       setup    285.1 ps, hold    6.7 ps

Hold repair found two ends under 5 ps, the worst the ring reset port at its
synchronizer's first stage (-2.8 ps in shift at FF), which only shift mode
times. It added 198 hold buffers and resized 30 cells for them.

Sign-off, partial
-----------------

``signoff run signoff/lis.toml --only crossings,electrical,slack`` on the
flow of commit 509f115 (SIGNOFF FAIL only on the pending rows, which were
then removed)::

    FAIL  crossings    8 of 9 items passed, 133 s
        fail pending/*: nothing fails under the pending row lis:crossings: remove the row
    FAIL  electrical   13 of 14 items passed, 473 s
        fail pending/*: nothing fails under the pending row lis:electrical: remove the row
    PASS  slack        36 of 36 items passed, 475 s
    figures: period_ns=1.25 setup_slack_ns=0.062104 hold_slack_ns=0.006605

``signoff run signoff/lis_eco.toml --only frozen`` on the ECO of commit
021c169::

    FAIL  frozen       7 of 8 items passed, 229 s
        fail pending/placement: nothing fails under the pending row lis_eco:frozen:placement: remove the row

================================ ============== ==============
figure                           run 040        run 041 (v18)
================================ ============== ==============
setup at SS, sign-off            +57.8 ps       +62.1 ps
hold at FF, sign-off             +13.5 ps       +6.6 ps
pins over the slew limit         22             0
standard cells, routed           91,975         86,911
hold buffers, routed             9,856          6,931
SLVT share, routed               not counted    6.4%
banned cells, routed             27             35 (30 FAx1, 5 MAJx2, SLVT)
ECO changes                      118 (0.13%)    38 (0.04%)
ECO: start cells moved           2              0
ECO: setup at SS, updated kit    +6.8 ps        +25.6 ps
================================ ============== ==============

Hold at FF is now 6.6 ps where it was 13.5 ps, since the bogus shift misses no
longer pad the functional paths. ECO figures are the layout tool's timing; the
ECO's sign-off is part of the clean run.

ECO on the layout of run 040
----------------------------

The held sizes were first tried on the database of run 040. With the setup aim
of 5 ps the repair read +6.3 ps and the routed result -9.6 ps, since new nets
are timed without wires until they are routed. With an aim of 25 ps it gave
+22.0 ps after routing, 156 changes and no start cell moved.

Not checked here
----------------

The ECO's nine-input replacement still acts on no instance, since synthesis
chose no nine-input cell on the kit before the update. Its SLVT replacement
acted on all 35 adder cells.
