A clean make signoff of release 1.0 and the grade's sign-offs
=============================================================

We cloned commit 1714a06 beside the project's folder, with ``build/``
empty, wrote the updated kit's views (``make kit-update``) and ran ``make
signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6``. The grade's three layouts
were built beside it in the same tree (``make LEVEL=... gds``). While the
sign-off of ``lis`` ran, the clone was brought forward to commit dc9e216,
which changes the timed scan shift's handling of negative delays and the
input stamps, and neither the layouts nor the sign-off's inputs. The run
took 95 minutes.

Release 1.0
-----------

The layout of ``lis`` gave the flow's figures of run 059 (global route +21.4
ps setup and +8.8 ps hold, 0 router markers, 89,634 routed cells). Its whole
sign-off passed in 41 minutes, the timing audit taking 36 of them::

    SIGNOFF PASS lis: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed, and so did the equivalence of the synthesized and
the routed netlist with the RTL. The timed scan shift passed at both corners
with no delay clamped::

    timed shift FF: 8 chains right, no timing-check violation; 88473 cells, ...

Negative delays in the scan shift
---------------------------------

In run 059 the timed shift failed at FF, since the simulator set five
negative delays to zero, the most negative -7.6 ps. The delay file at FF holds
eight negative arc delays: four falling arcs of an SLVT OAI22 (``_112815_``,
input B2), one of an SLVT NAND2, and three rising arcs of two OA332 gates,
under 0.4 ps. Each of these inputs is driven over a long wire, 38 to 69 ps at
FF, so the gate switches before its input crosses half the supply. The OAI22
feeds a write-data pin of a stride-table macro through two cells, and the
NAND2 the D pins of two base-bank registers, so neither lies on a scan path,
but the check does not trace that. A zero in place of a negative delay
makes every path through the gate later, which hides hold faults. The timed
shift now first moves each negative gate delay onto the wire before that
input, for that input edge, and adds it to every arc of that input and output
edge, so each path keeps its delay (``scripts/sdf_absorb.tcl``)::

    sdf_absorb: 8 negative cell delays, 4 input edges, 4 taken by their wire, 43 arcs shifted

A delay that no wire can take stays negative and fails the check. The
self-test's planted delay is now -500 ps for that reason, and all seven
self-test faults still fail on their own item.

The kit-update ECO
------------------

The ECO replaced all 24 banned cells with 53 changes (0.06%), moved no
start cell and routed with no marker. Its sign-off failed on one pin::

    slew/func/SS 1 pins over; worst load_slew12763/A 0.375 ns (at most 0.32)
    SIGNOFF FAIL lis_eco (not signed off): 28 passed; failed: electrical; ...

The slew repair had chained three BUFx2 cells before a BUFx10 on a long net,
and the router made the last wire longer than its estimate. The ECO's own
report after routing showed the same pin at 412 ps, but the ECO had no step
after routing that acted on it. The ECO now sizes a buffer or inverter of its
own that drives a pin over the limit two steps up, and routes its nets again
(commit 507fec0). It sized ``load_slew33430`` from BUFx2 to BUFx6f, with the
same 53 changes and no start cell moved. Start cells are left as they are:
one clock-gate enable pin reads 321.8 ps in the flow's timing, where
sign-off read it within the limit.

Every other check of ``lis_eco`` and every own check of the ECO passed, and
the hand-off views of both levels were written.

Once the grade's sign-off (below) had ended, we ran the ECO's steps of
``make signoff`` again on the fixed ECO in the same tree, with the same flags: ``eco-layout``, ``eco-signoff``,
``eq-eco``, ``eco-checks`` and ``eco-handoff``. Each passed::

    SIGNOFF PASS lis_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=================================== ==================== ====================
figure (sign-off)                   first ECO layout     ECO layout of 507fec0
=================================== ==================== ====================
setup at SS, hold at FF             +38.1 ps, +11.2 ps   +36.4 ps, +11.2 ps
worst slew at SS                    375.0 ps (limit 320) 310.2 ps
changes                             53 (0.06%)           53 (0.06%)
start cells moved, frozen items     0, passed            0, passed
=================================== ==================== ====================

The 900 MHz grade
-----------------

The grade's layouts were built in the same tree and gave run 060's flow
figures. After the first sign-off of ``lis_eco`` had ended, we ran ``make
LEVEL=lis_900 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6``, the part of
``make signoff-900`` that follows release 1.0's layout. Every step passed::

    SIGNOFF PASS lis_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=================================== ====================
figure (sign-off)                   ``lis_900``
=================================== ====================
setup at SS                         +51.3 ps
hold at FF, at SS                   +15.9 ps, +35.1 ps
port registers about their mean     49.3 ps (bar 55.55 ps)
static IR drop                      1.14%
power at the workload               102.3 mW
=================================== ====================

Release 1.2
-----------

Then ``make LEVEL=lis_900_spares signoff`` and ``make LEVEL=lis_900_eco
signoff``, the two levels of ``make signoff-900-eco``, ran one after the
other with the same flags. The base's whole sign-off passed::

    SIGNOFF PASS lis_900_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its own checks passed but for the equivalence of the routed netlist, which
stopped before the proof::

    fold_gate_copies: FAIL: copy u_dispatch.g_buffer[20].u_buffer_gate.u_icg_bank2 takes ENA from ('_110976_/Y', 0), its original from ('remap38618/Y', 0)

The equivalence checker pairs no copied clock gate, so the project folds each
copy onto its original after checking that both take their clock, enable and
test enable from the same sources through buffers and inverters. Timing
repair had rebuilt the original's enable, an OR4, as an OR2 after an OR3,
while its two copies kept the OR4. The check now proves such a pair of cones
equal over every assignment of their leaves (registers, ports and cells
without a function), stepping through what does not fit one integer, and
fails where they differ (commit 5e0c597)::

    fold_gate_copies: rebuilt cone proved equal to its original's: u_dispatch.g_buffer[20].u_buffer_gate.u_icg_bank2/ENA over 28 leaves

With the OR2 of that cone changed to an AND2 in a copy of the netlist, it
failed as it must (``a different function``). ``make LEVEL=lis_900_spares
eq-final`` and ``make LEVEL=lis_900_eco eq-final`` then passed on the same
tree, with the patched RTL for the ECO.

The ECO's whole sign-off passed, with its ``frozen`` check (base layers,
ports, pins, pin order, outline) and the bound on rerouted nets::

    SIGNOFF PASS lis_900_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=================================== ==================== ====================
figure (sign-off)                   ``lis_900_spares``   ``lis_900_eco``
=================================== ==================== ====================
setup at SS                         +52.1 ps             +53.1 ps
hold at FF, at SS                   +18.3 ps, +45.6 ps   +18.3 ps, +46.7 ps
port registers about their mean     37.3 ps              37.2 ps
static IR drop                      1.14%                1.14%
nets rerouted, cells changed        n/a                  115, 0
=================================== ==================== ====================

Every other own check of both levels passed, among them the timed scan
shift at SS and FF and the SLVT share (13.6%), and both levels' views were
written.

Not run
-------

Each level passed its whole sign-off and its own checks, but in one build
tree, level after level, and with the ECO's steps and the two grade levels'
``eq-final`` run again after the fixes of commits 507fec0 and 5e0c597. A
clean run of ``make signoff``, ``make signoff-900`` and ``make
signoff-900-eco`` in which every step passes has not been made since those
commits. ``runs/signoff.csv`` holds the figures that these runs recorded.
