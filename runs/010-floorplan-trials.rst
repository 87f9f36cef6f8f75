Floorplan trials before the first netlist
=========================================

We built the floorplan, power grid, scan and placement scripts on a trial synthesis of the RTL as it stood, with
the project's synthesis script at depth 32 (78,070 cells, 13,701 registers). Each trial ran the whole flow to a
placed design in about a minute on four threads, so we judged each idea on placed timing, the global route and a
picture of the placement.

Bank columns
------------

The floorplan gives each bank a column as wide as its share of the area. Synthesis names only registers and
instantiated cells after their hierarchy, and 64,000 of the 78,000 cells carry no hierarchical name, so the first
count of the banks' cells gave each bank 20 um of a 341 um core and the front end 260 um. We now take a bank's share
of the standard-cell area as its share of the named cells' area. The bank columns came out 48 um wide.

================================= ============== ==============
figure                            raw names      named share
================================= ============== ==============
bank column width                 20 um          48 um
front-end column                  260 um         150 um
worst setup slack (placed)        +60 ps         +82 ps
================================= ============== ==============

Bank regions
------------

The placer stacks bank 0 above bank 1 (and bank 3 above bank 2) instead of setting them side by side in their
columns. We tried to hold each bank's registers in its column with an inclusive region. Placement stopped at once
with ``GPL-0301 Utilization 124.655 % exceeds 100% in region top-level``: the placer keeps every cell outside a group
out of the regions, and most of a bank's logic has no hierarchical name to put it in the group. We dropped the
regions. Banks 0 and 1 still lie west of the front end and banks 2 and 3 east of it, as the plan asks.

Macro orientation
-----------------

With the payload macros at the outer edges of each column and their pins facing the column's middle, four of the
eight payload macros had most of their logic on their back side, because of the stacking. We now place the two
macros at a quarter and three quarters of the column, so that each has tapped rows on both sides, and a trial
placement in the floorplan script turns each one towards the cells on its own nets beside it. The project's
floorplan check counts the same cells (its own nets only, within the macro's height and 20 um of its sides).

On the first official netlist the check then failed on one stride-table macro, ``g_replica[2].u_high``, with 43
cells on its back side and 11 on its pin side: the read logic of slot 2 had moved into the channel of replica 1.
The dispatch pins of slot s had been spread over half of the north edge. We placed them above the channel of
replica s instead, since slot s's PC addresses replica s. The replica's logic then stayed in its channel
(67 cells on the pin side of ``g_replica[2].u_high`` against 7) and the worst slack rose from +71 ps to +78 ps.

Synchronizer first stages
-------------------------

The first definition of a synchronizer's first stage, a flop with an asynchronous reset port or a flop of the
other clock within three gates of its D, marked 1,857 flops, because the test-mode reset bypass brings
``core_rst_n`` within two gates of every register with a reset. Within one gate, buffers and inverters not counted,
it marks exactly the five first stages of the design: both reset synchronizers, the request and acknowledge
synchronizers and the ring node's copy of the core reset. Repair adds inverter pairs ahead of such a D, which is why
buffers and inverters do not count.

Not checked
-----------

These trials rest on a netlist that the RTL has since changed. Their slacks are placement estimates with ideal
clocks. The IR drop of the grid was not analysed.
