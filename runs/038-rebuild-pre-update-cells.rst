Rebuild on the kit's cell list before its update
================================================

The layout of run 030 was built with a never-chosen list that already named the
cells that the kit update bans, so its ECO (run 031) had nothing to replace. We
rebuilt the frozen design from the frozen RTL with the kit's list as it stood
before the update, the locked limits with the corrected size (66,000 cells) and
the outline frozen at RTL freeze.

Synthesis
---------

``make synth`` with the pre-update list gives 65,602 standard cells (65,787
before), 11,425 flip-flops and 136 SLVT cells. Synthesis chose no nine-input
cell and two SLVT majority cells::

    banned_cells: build/synth/lis.v: 65602 standard cells, 0 nine-input AO/AOI/OA/OAI (0 inverting), 2 SLVT adder cells
    banned_cells: MAJx2_ASAP7_75t_SL 2
    banned_cells: PASS: estimated ECO changes 2 against 3280 (5% of the instances)

Layout repair chose more SLVT arithmetic cells, 27 in the routed netlist, so the
estimate there is 27 changes against 4,599. It stays far under the plan's 5%,
and no RTL change was needed.

Floorplan
---------

The floorplan now takes the frozen die (323.622 x 81.00 um) and reports the
netlist's starting utilization, 49.9%. The trial placement that sets the
payload macros' orientation turned some macros for the first time, which showed
a fault: the script read the macro's box after turning it, so the macro moved
6 um and the grid stopped (PDN-0008, halo over a row). The box is now read
first.

Placement
---------

The first placement, by wire length alone, put bank 1's registers east of the
stride table (median x 247 um, its column is 41 to 80 um), and the chains
stitched from it held them there (259 um after the timed placement). The bank
check failed. We tried four ways to hold the banks.

============================================= ========== ============== =====================
first and timed placement                     wire (um)  bank medians   result
============================================= ========== ============== =====================
unseeded (as run 030)                         944,000    26 259 286 297 bank check fails
bank cells in regions                         none       none           GPL-0301: the regions
                                                                        shut out the rest
named cells clamped into their columns, timed 1,078,000  23 43 294 308  global route overflow
placement going on from there                                           (86 edges)
clamped before both placements                1,264,000  20 42 298 311  not routed
clamped first placement, timed placement      1,069,000  24 50 294 290  banks 2 and 3 mixed,
from scratch                                                            overflow (1 edge)
named cells held over their column for the    988,000    24 53 284 310  routed clean
first places, timed placement from scratch
============================================= ========== ============== =====================

The last one is the flow now. The placer's log says why regions failed: a
region that holds cells is closed to all others whatever its type, which also
corrects what the specification said of the stride-table channels.

Clock trunk and the stride-table gates
--------------------------------------

On the rebuilt placement the worst setup paths start at front-end registers
under the front-end east tap and end under the bank 0, bank 1 and front-end
west taps (flow's timing, SS)::

    launch tap clock_tap_front_east at 133.6 ps, registers at 380.2 to 388.2 ps
    capture tap clock_tap_front_west at 161.9 ps, register at 311.2 ps
    capture tap clock_tap_bank0     at 165.7 ps, register at 307.8 ps

The east tap hangs straight off the root buffer and arrives first, so the
builder pads that column most to match the others, and the padded branches are
the late launches. Two fixes were tried, each on the same placement.

=============================================== ========= ================ ==========
tree                                            setup SS  latency mean SS  clock slew
=============================================== ========= ================ ==========
taps on the middle row (the flow)               +25.7     347 ps           60.2 ps
own trunk buffer for each half, midway between  -45.3     420 ps           74.5 ps
its outer taps
stride-table clock gates held in their channel  -95.8     362 ps (to 438)  59.6 ps
and moved to the clock pins
=============================================== ========= ================ ==========

The builder buffered the own trunk buffers' nets again and put the root
buffer at the south edge, so the trunk got longer, not balanced. Holding the
gates in the channels changed the whole placement, and a re-steer port's gated
branch reached 438 ps. Both were taken back, and the cause stays open: the tap
that is nearest the root is padded below it. The stride-table gates stay
outside the channels, which the region keeps them out of.

Setup kept for the kit update
-----------------------------

A first ECO on the rebuilt database lost 42 ps on the re-steer paths from the
AGU registers to bank 0's entries (``u_resteer.resteer_second[0]`` to
``g_bank[0].u_bank.g_entry[19].fields[7]``: +33.9 ps frozen, -8.1 ps after the
ECO, in the flow's timing). The repair stage of the frozen flow therefore aims
at 45 ps of setup. Routed, the flow reads +43.4 ps at SS and +14.8 ps hold at
FF (it read +25.7 and +15.0 with the old aim of 5 ps).

Not checked here: the whole sign-off of this layout. The clean ``make signoff``
of run 039 judged the layout of the old aim.
