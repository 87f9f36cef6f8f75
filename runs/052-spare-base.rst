Base with spare cells: lis_900_spares
=====================================

Release 1.2 needs the 900 MHz grade again with spare cells, so that a late
functional change can go in on metal alone. The base builds release 1.1's RTL
on the updated kit in release 1.0's slot, like ``lis_900``, and adds three
things that only this level turns on (``flow/levels/lis_900_spares.tcl`` and
the spare stage): spare groups after the first global placement, clock gates
copied by column, and hold repaired ahead of setup on global routes. The
first two came from reading release 1.1's routed layout, the third from its
routing log.

Spares
------

``flow/spares.tcl`` cuts the core into 16 by 3 tiles, counts each tile's
standard-cell area at global placement, and places a group at the middle of a
tile's logic (two in a tile over 1.5 times the mean, none under a quarter of
it), plus one at the middle of the CSR and ring node registers. It gave 56
groups of 19 spares and a tie cell, 1,064 spares, all fixed before the final
placement. The chains took the 112 spare flops by location (1,634 flops in
each core chain). After the tree, 67 spare flops sat on leaves that also clock
port registers and were moved to the nearest ungated leaf without any.

Port registers and the tree
---------------------------

On release 1.1's routed layout the flow's own extraction put the port
registers within 53.9 ps of the mean arrival at SS (sign-off: 55.52 ps against
55.55 ps). The latest were the AGU result registers of bank 2::

    458.3  in  u_resteer.g_port[2].word[69]   x 193.8  leaf clkbuf_leaf_1__012447_ (7 sinks)
    457.1  in  u_resteer.g_port[2].addr[1]    x 137.8  leaf clkbuf_leaf_1__012447_
    453.8  in  u_resteer.g_port[2].addr[7]    x  85.8  leaf clkbuf_leaf_0__012447_
    mean of all registers 404.4 ps

All of them hang behind one clock gate (``u_resteer.g_port[2].u_port_gate``),
whose registers the placer spread from x 86 to x 194 um, next to the
re-steer and training logic that they feed. Its branch had the gate (28 ps)
and three buffer levels (43, 65 and 55 ps at SS) under the front-east tap,
against one to two levels for ungated registers, and the trunk above the taps
carried a BUFx4 level of about 80 ps. The base copies every gate whose
registers lie in more than one tree column into each of them (110 copies,
``cts.tcl``). The tree builder's own option for copying gates was tried first
and built the same tree as without it.

Routing stage
-------------

Release 1.1's route log shows the setup repair on global routes reaching
+22.6 ps, then ``The repair is taken back ... it cost hold slack``, since hold
missed by 42 ps at FF there; detailed routing then started from -89.5 ps. The
base repairs hold first, and the setup repair stands.

Results
-------

================================== ================= ==================
figure                             ``lis_900``       ``lis_900_spares``
                                   (runs 048, 051)   (this run)
================================== ================= ==================
setup at placement (flow)          +70.4 ps          +36.3 ps
setup after the tree (flow)        n/a               +23.5 ps
global route after repair (flow)   -89.5 ps          +7.8 ps, hold +2.0
routed setup at SS (flow)          +11.5 ps          +45.4 ps
mean clock latency at SS (flow)    404.4 ps          363.4 ps
port registers about the mean      53.9 ps (flow),   20.6 ps (flow),
at SS                              55.52 ps          19.1 ps (sign-off)
                                   (sign-off)
routed standard cells              91,166            91,480
SLVT share                         11.2%             13.8%
setup, hold at sign-off            +19.3, +13.0 FF   +52.4, +12.0 FF
================================== ================= ==================

Placement reads worse than release 1.1's (+36.3 against +70.4 ps, the wakeup
tags into the dispatch buffer), since the fixed groups take sites in the
dense front end. The tree is 41 ps shorter, and the 17 ps that it keeps over
release 1.0's (346 ps) were not taken apart.

Detailed routing left 487 markers after its finishing pass, in a crowd of M6
wires at x 97 um beside the stride-table channel, and the repair round after
routing, which opens anyway on setup under 45 ps, routed them away (0
markers).

Sign-off
--------

``make LEVEL=lis_900_spares signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``
on this layout::

    FAIL  electrical   11 of 13 items passed, 670 s
    PASS  slack        36 of 36 items passed, 680 s
    PASS  clocks       16 of 16 items passed, 3371 s
    SIGNOFF FAIL lis_900_spares (not signed off): 28 passed; failed: electrical

    slew/func/SS  1 pins over; worst u_predict.index_q[9]$_DFF_P_/SI 0.3612 ns (at most 0.32)
    port_skew/func/SS/core_clk 0.019099 ns (at most 0.05555)
    setup/func/SS 0.052199 ns, wku_tag[0] to g_bank[3].u_bank.entry_ready[0]$_DFF_P_/D
    hold/func/FF 0.011413 ns, dsp_lqi[0] to u_dispatch.g_input[0].lqi[0]$_DFF_P_/D

The scan connection into ``u_predict.index_q[9]/SI`` runs from a BUFx2 at
(133.0, 43.7) to (90.6, 47.0), but the router led it up to the north edge and
round the stride-table channel, about 150 um, and the flow's own final report
showed it too (390 ps). The repair stage after routing now sizes up the
driver of any net over its slew limit and routes its nets again: three
drivers (two BUFx2 to BUFx6f, one INVx1 to INVx3), no pin over its limit
after, setup and hold unchanged in the flow. The same command on that layout
(commit 9d2a5c1's flow)::

    PASS  electrical   13 of 13 items passed, 655 s
    PASS  slack        36 of 36 items passed, 657 s
    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS lis_900_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    make signoff: every step passed

    setup/func/SS 0.052436 ns, wku_tag[0] to g_bank[3].u_bank.entry_ready[0]$_DFF_P_/D
    hold/func/FF 0.01196 ns, dsp_lqi[0] to u_dispatch.g_input[0].lqi[0]$_DFF_P_/D
    port_skew/func/SS/core_clk 0.019101 ns (at most 0.05555), u_resteer.g_port[1].word[28]$_DFF_P_/CLK

Setup +52.4 ps at SS, hold +12.0 ps at FF and +31.7 ps at SS, port registers
within 19.1 ps of their mean arrival (36.4 ps inside the bar), clock-pin slew
39.6 ps at TT, IR drop 0.99% (an estimate), power 90.3 mW. The run wrote the
level's figures to ``runs/signoff.csv``. Every own check passed in it:
equivalence of the synthesized, placed and routed netlists with the RTL, the
floorplan and scan checks, no banned cell, 13.8% SLVT, scan shift through the
eight chains without delays and with the layout's SS and FF delays, the
four-state reset, and the hand-off views.

Own checks on the first layout were the same: floorplan and scan, banned cells (none), SLVT
13.8%, scan shift through the eight chains without delays and with the
layout's SS and FF delays, and the four-state reset all passed. The
equivalence of the synthesized and placed netlists passed, and that of the
routed netlist came back inconclusive: the checker found no partner for the
110 gate copies. With each copy replaced by a buffer of its original's
output, the same netlist was proved equal, so the proof now folds the copies
after checking that each takes its clock, enable and test enable from its
original's sources; a copy given another enable fails that check. Sign-off's
own ``equiv`` and ``rtl`` passed on the unfolded netlist.

Release 1.1 with the changed scripts
------------------------------------

The flow scripts that all levels share changed (settings, stitch, tree,
routing, repair and final stages), each change acting only where a level's
settings or its layout call for it. ``make LEVEL=lis_900`` in a build folder
of its own rebuilt release 1.1 from synthesis: the floorplan through the
routed database, the final DEF and the final netlist are byte for byte those
of runs 048 and 051, and release 1.0's the same against run 050. From a clean
clone of commit 90b75f8, ``make LEVEL=lis build/pnr/final.def kit-update``
and ``make LEVEL=lis_900 build/lis_900/pnr/final.def`` took 13.5 minutes, and
both final DEFs, netlists and ECO-stage databases are byte for byte those of
runs 050 and 051. The clean ``make signoff`` and ``make signoff-900`` have
not been run on these scripts.
