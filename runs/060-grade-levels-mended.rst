The grade and its base with spares on the mended RTL
====================================================

``lis_900`` and ``lis_900_spares`` are laid out again on the RTL with the
reserve floor of 21, in release 1.0's slot, with the flow of run 058.

First layouts
-------------

On commit 4b12232 both levels routed with no router marker, but the grade's
port registers lay far from the mean clock arrival:

=================================== ==================== ====================
figure (flow, SS)                   ``lis_900``          ``lis_900_spares``
=================================== ==================== ====================
setup, hold at FF                   +45.4 ps, +18.2 ps   +43.5 ps, +16.5 ps
port registers about their mean     145.3 ps             40.6 ps
latest port register                dispatch slot 0      AGU result, bank 1
=================================== ==================== ====================

The bar is 55.55 ps, 5% of the period. The clock of slot 0's input registers
ran from the front end's west tap (120.5, 40.2) north to a buffer at
(94.7, 75.1), south to the slot's clock gate at (109.8, 45.9), north again to
the gate's buffers at (94.1, 72.4) and on to the registers in the channel of
stride-table replica 0 (y 66 to 78 um). Run 058 holds those registers in the
channel by a region. The grade's flow moves each clock gate to the middle of
its registers and copies it into each tree column, and the legalization that
follows pushed the gate out of the region, 20 um south of its registers. The
tree builder then put the gated branch's buffers west of the channel.

Gated branches in the channel
-----------------------------

A clock gate whose registers all lie in one placement group now joins that
group, with every buffer that the tree builder puts below it, and each of
those buffers moves to the middle of its loads, leaves first, before
legalization. This acts only where the level copies clock gates into their
columns (the grade and its base), so release 1.0's layout is unchanged.

=================================== ============ ============ ============
port registers about their mean     at the tree  routed       routed
(SS)                                ``lis_900``  ``lis_900``  spares
=================================== ============ ============ ============
first layout                        79.0 ps      145.3 ps     40.6 ps
gate in the group                   55.0 ps      70.9 ps      97.8 ps
gate and its buffers in the group   22.3 ps      51.7 ps      38.5 ps
=================================== ============ ============ ============

With the gate alone in the group, its buffers stood at the channel's south
end (y 46.4 um), so the branch still ran out of the channel and back. With
the branch in the channel, the latest port register of the grade is an AGU
result register of bank 1 (``u_resteer.resteer_first[2]``), 32 um from the
leaf of a deep branch of the west front-end tap. Nothing was done about it,
and the grade keeps 3.8 ps to the bar in the flow.

Slew after routing
------------------

The repair round's slew step stopped twice on the grade: on a dont_touch
buffer of the scan-enable tree (``ODB-0368``), and on its own message for a
pin driven by a flip-flop (``STA-2204``). After those two fixes one net was
still over the limit, driven by an AGU word register::

    rebuffer4580/A     320.00  323.20   -3.20 (VIOLATED)

The step now sizes scan flip-flops as well (SDFHx1 to SDFHx3 here), and no
pin is over its limit.

Result
------

=================================== ==================== ====================
figure (flow)                       ``lis_900``          ``lis_900_spares``
=================================== ==================== ====================
global route after the repair       -26.3 ps, no         -12.7 ps, no
                                    overflow             overflow
detailed routing, then the round    381 markers, then 0  269 markers, then 0
setup at SS, hold at FF             +41.3 ps, +18.7 ps   +45.6 ps, +18.6 ps
port registers about their mean     51.7 ps              38.5 ps
clock-pin slew at TT                54.8 ps              43.3 ps
=================================== ==================== ====================

A clean clone of commit 9ef0dd6 rebuilt both routed DEFs and netlists byte
for byte.
