Clock trunk with a tap for each column
======================================

The clock tree had been the tree builder's own, balanced from the clock pin at
the middle of the north edge. The plan asks for a trunk along the long axis with
a tap for each bank column. The clock stage now puts a BUFx12f tap on the core's
middle row at the centre of each column, moves every sink of the clock port's net
to the tap of the column that it lies in, and marks the taps untouchable. The
tree builder then buffers the trunk from the pin to the taps and builds and
balances each column below its tap. Clock gates move to the middle of the
registers that they drive before the tree is built.

Trials
------

Trials at the tree stage, on the placement of commit 678885d (SS, placement
parasitics, after repair unless noted):

=============================================== ================= ====== ==========================================
trial                                           latency (ps)      skew   note
=============================================== ================= ====== ==========================================
builder's own tree                              322.5 to 342.9    21     setup +42.9 ps
taps free, no net list                          362.6 to 394.8    30     builder rebuilt over the taps, moved them
taps free, builder told to skip the root net    375.9 to 431.1    58     taps moved and rewired as well
taps and the 204 gated nets listed for the tree 345.1 to 593.9    322    each net built alone, no balancing
taps untouchable                                352.3 to 383.7    30     setup +45.8 ps, builder's trunk
taps untouchable, gates moved to their loads    333.3 to 366.7    34     setup +49.2 ps, kept
=============================================== ================= ====== ==========================================

On that placement the routed layout gave +44.3 ps setup at SS and +12.7 ps hold
at FF in sign-off's slack check, with a largest register clock-pin slew of
38.9 ps at TT (54.7 ps with the builder's tree).

On the placement of run 028, where the banks sit in their columns, the front-end
column held 3,470 registers, and their arrivals below its tap spread over 60 ps.
The worst routed path then ran between two registers of that column, launched
57 ps after its capture. Splitting the front end into two halves, each with its
own tap, brought the spread to 44 ps:

========================================= =========== =========== ===========
layout stage, SS setup / FF hold (ps)     five taps   six taps    builder's
========================================= =========== =========== ===========
clock tree, after repair                  +67.8/+14.6 +55.1/+14.6 +72.6/+15.0
global route, after repair                -47.9/-8.3  +10.7/-13.8 +45.5/+3.9
routed, after the ECO stage               +9.3/+13.2  +37.6/+13.4 +71.1/+14.8
mean latency at SS                        399.7       345.4       346.5
largest register clock-pin slew at TT     41.3        46.0        41.3
========================================= =========== =========== ===========

The five-tap and builder's-tree layouts are rows 033 and 034 of the run table, and the six-tap layout row 029. We keep six taps. The plan's trunk costs 33 ps of setup slack against the
builder's own tree on this placement. The margin that is left covers the kit
update (about 13 ps on the wakeup path, run 026's layout) with 20 ps to spare.
