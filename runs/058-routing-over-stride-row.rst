Routing over the stride row after the reserve floor
===================================================

The reserve floor of run 057 changes one constant, but synthesis maps the
flat netlist afresh (65,973 standard cells against 65,602), so every level
is placed and routed anew. The first layout of commit a5ae595 stopped in
the routing stage.

First layout
------------

The global route after the routing stage's repair ended with overflow::

    [INFO GRT-9038] Overflow: 4 tracks on 4 gcell edges, 4 edges short of tracks.
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing edge was horizontal, at x 135 to 154 um, over the
stride-table macros, and most of the nets on them were ``dsp_`` port nets.
For comparison we rebuilt the layout of commit d3af9aa (release 1.0's
netlist) to the same stage.

================================== ============== ==============
figure                             d3af9aa        a5ae595
================================== ============== ==============
placed wire (HPWL)                 837,275 um     880,483 um
timed placement, worst before      -109 ps        -429 ps
repair
global route of the placement      1,238,356 um   1,395,662 um
die above what detailed routing    23.2%          36.2%
fills (global route's estimate)
routing stage, first global route  1,286,172 um,  1,456,935 um,
                                   -90.8 ps       -336.1 ps
``dsp_`` loads more than 30 um     140            202
aside from their pin
================================== ============== ==============

Dispatch slot s enters above the channel of stride-table replica s, and the
macros leave no rows under the pins. The channels are closed to all but the
replica's read cells, which fill 1.5 to 2.4% of their 470 um2 each. The
port buffers and input registers of slots 1 to 3 were therefore placed at
the top of the bank columns beside the stride row (x 81 to 95 um, y 69 to
80 um), and their wires crossed the macros on M6, the only horizontal layer
over them.

Input registers in the channels
-------------------------------

Each slot's 90 input registers now join the region group of the channel
under their pins at the floorplan, and their port buffers join it after they
are inserted. The scan swap rebuilds every flop and had dropped it from its
group, so it now keeps the group. On the same netlist:

- placement: worst slack before repair -119 ps, global route 1,273,301 um,
  27.9% of the die above what detailed routing fills;
- routing stage: first global route 1,338,639 um at -123.0 ps, no overflow
  after the repair;
- detailed routing stopped after one round with 240 markers and the
  finishing pass left 181, most of them M6 shorts at the west end of the
  stride row::

    12 at ( 96.37 49.41 ) - ( 97.67 50.27 ): more nets than tracks
    9 at ( 96.33 47.81 ) - ( 97.86 48.61 ): more nets than tracks
    [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do
    not move. Cure: fewer wires over blocks (most over
    u_predict.g_replica\[0\].u_high.u_macro) ...

M6 over the stride row
----------------------

Over the stride macros M6 carries every horizontal wire, and the macro
grid's via stacks from M5 to M8 take some of its tracks. The global route
had filled every M6 track at the row's west end, more than detailed routing
could use beside the macro's edge. The routing stage now counts 30% of M6
over the stride row, 2 um beyond its ends, as taken before both global
routes.

=================================== =============== ===============
routing stage                       channels only   with M6 at 70%
=================================== =============== ===============
first global route                  1,338,639 um    1,349,710 um
worst setup before repair           -123.0 ps       -247.9 ps
after repair (global route)         -42.4 ps,       -43.5 ps,
setup, hold                         hold -17.7 ps   hold -1.8 ps
detailed routing markers            181             0
=================================== =============== ===============

This is the flow of commit 015ab90, which every level takes. The grade's
levels, laid out on commit a5ae595 without these changes, passed the global
route (1,403,923 um for ``lis_900``, 36.4% of the die above what detailed
routing fills, and 1,325,230 um for ``lis_900_spares``) and were stopped in
detailed routing once the flow changed.

Pins and macros of the slot
---------------------------

The layouts above took their payload macro columns and their pins from the
new netlist, as the first floorplan of release 1.0 did. Against release
1.0's floorplan, rebuilt at commit d3af9aa, six payload macros stood 10 to
25 nm apart and 906 of the 1,255 signal pins had moved, 462 of them to
another layer and up to 30 um. The hand-off views would then no longer fit
the chip's routing to the block. Release 1.0's floorplan now takes its
macros and pins from ``flow/lis_slot.def``, which ``scripts/slot_def.py``
wrote from that rebuilt floorplan, as the grade's floorplan takes them from
release 1.0's. The floorplan of commit 67a6a55 places all 16 macros and all
1,255 signal pins exactly as in release 1.0, and every level is laid out on
it (runs 059 to 063).
