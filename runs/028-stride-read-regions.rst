Stride-table read logic held in its channel
===========================================

The floorplan check of the placement from commit 678885d failed on one item::

    floorplan: FAIL orientation: u_predict.g_replica\[1\].u_high.u_macro (MY) has its pins east and 62 cells west, 17 east

Cause
-----

A listing of the cells on that macro's signal nets showed the 64 multiplexers
that pick between the two macros of replica 1 (index bit 7), and the first gates
of its tag compare, at x = 117 to 119 um. That is inside the channel of replica 0,
behind the backs of two macros, while replica 1's own channel lies at x = 137 to
153 um. The wires from both macros of replica 1 crossed a macro to reach them.
Nothing in the floorplan held a replica's read logic to its channel, and the
placer had traded that for a shorter path to the slot's later logic.

The same placement also had the registers of banks 0 and 1 east of the stride
table (median x of 202 and 239 um), 150 um from their payload macros at the west
end. Timing had closed regardless, so no check had caught it.

Fix
---

The floorplan stage now draws an inclusive placement region over each replica's
channel and puts the cells that read the replica's two macros in its group (59,
58, 58 and 78 cells). Other cells may still use the channel. The floorplan check
gained an item, ``bank_cells``, which holds the median x of each bank's named
cells to the plan's order, with a planted fault for it in the self-test.

A second trial also held each bank's named cells in its column by a region. Its
trial placement left several payload macros with almost no logic beside them, and
the one macro that it turned then broke the power grid's halo check (PDN-0008),
so it was dropped (row 032 of the run table). With the channel regions alone the banks landed in their
columns.

Results
-------

Placement with ideal clocks at SS, from ``make place``:

============================ ================== ===================
figure                       commit 678885d     channel regions
============================ ================== ===================
setup WNS                    +73.5 ps           +82.2 ps
TNS                          0                  0
orientation item             FAIL (62 vs 17)    PASS
bank medians, x in um        202, 239, 302, 269 24, 57, 284, 310
floorplan self-test faults   4 of 6 on own item 7 of 7 on own item
============================ ================== ===================

The routed figures of this placement are in the later records.
