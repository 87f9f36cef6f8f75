Partial sign-off of the layout with the 45 ps setup aim
=======================================================

The flow changed after run 039 (the repair stage's setup aim of 45 ps, run 038),
so we judged its routed layout (flow of commit bb89549) with the checks that
had failed and the slack check, and the ECO's layout with the frozen check. These are partial runs
(``--only``), not a sign-off.

``signoff run signoff/lis.toml --only crossings,electrical,slack`` (SIGNOFF
FAIL)::

    FAIL  crossings    7 of 8 items passed, 131 s
        fail synchroniser/u_ring_node.request: ... stage 1 of 2 (u_ring_node.u_core_reset_sync.first_stage)
        must feed one flip-flop of its own clock and nothing else, and feeds scan_out[7], ...
    FAIL  electrical   7 of 13 items passed, 467 s
        fail slew/func/SS: 22 pins over; worst hold32824/A 0.4333 ns (at most 0.32), hold33563/A 0.4097 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 469 s
    figures: period_ns=1.25 setup_slack_ns=0.057754 hold_slack_ns=0.013534

================== ========= =========
figure             run 039   run 040
================== ========= =========
setup at SS        +40.9 ps  +57.8 ps
hold at FF         +13.2 ps  +13.5 ps
slew misses at SS  25        22
================== ========= =========

The ECO's frozen check first found 47 start cells moved: the slew repair moved
drivers, and cells sized wider outgrew their sites. The ECO now sizes only
within a footprint, puts every start cell back before legalization and locks
those that keep their width. Two resized cells still moved by 5 um in the
next try, since they were left free, and the frozen table's exception for the
frozen flow's hold buffers matched nothing, so it was removed. The last try's
result is below.

``signoff run signoff/lis_eco.toml --only frozen`` on the last try, the ECO
script of commit feb467c (SIGNOFF FAIL)::

    FAIL  frozen       6 of 7 items passed, 170 s
        fail placement: 2 changes: _067884_ (was 94.014 64.53 MX, is 94.284 58.86 R0),
        rebuffer25906 (was 93.366 63.45 MX, is 93.366 58.32 R0)

Both cells were sized wider and moved two rows down, beside a hold buffer's
new cell. Outline, pins, ports, logic and the clock tree passed. The ECO changed
118 cells (43 added, 75 resized, 0.13%) and replaced all 27 banned cells, with
setup +6.8 ps at SS on the updated kit in the flow's timing. The ECO's other
checks have not run on this database.
