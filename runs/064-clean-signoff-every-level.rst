One clean sign-off of every level
=================================

We cloned commit 183f1e7 beside the project's folder with ``build/`` empty,
wrote the updated kit's views (``make kit-update``) and ran the three
sign-off commands one after the other, each with ``SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=6``: ``make signoff``, ``make signoff-900`` and ``make
signoff-900-eco``. While the sign-off of ``lis`` ran, the layouts of the
grade's three levels were built in the same tree (``make LEVEL=... gds``),
so the two later commands found them up to date and went on to their
sign-off steps. No file of the clone changed during the run, and the record
check rewrote ``runs/signoff.csv`` with the figures it already held.

Layouts
-------

The routed DEF and netlist of every level are identical, byte for byte, to
those of run 063 (``sha256sum`` of ``final.def`` and ``final.v`` in both
build trees). The merged GDS files differ only in their time stamps.

================== ================ ================
level              ``final.def``    ``final.v``
================== ================ ================
``lis``            47eef4d1f588edf0 d29ece9b471469a4
``lis_900``        bb2b3114230aa910 962a3fcbbc809ca1
``lis_900_spares`` 5127f4ad5f225596 d23c388edc5605ef
``lis_900_eco``    d2763cd93f4ab5d0 2abc852f535b90d8
================== ================ ================

Release 1.0
-----------

``make signoff`` took 97 minutes, of which 43 for the sign-off of ``lis`` and
41 for that of ``lis_eco``. Every step passed::

    SIGNOFF PASS lis: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lis_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    make signoff: every step passed

The ECO made 53 changes (22 cells added, 31 resized, 0.06%), and its timed
scan shift passed at both corners::

    timed shift SS: 8 chains right, no timing-check violation; 88495 cells, 2267186 paths, ...
    timed shift FF: 8 chains right, no timing-check violation; 88495 cells, 2268056 paths, ...

Every figure of both reports equals that of run 063 for the same layout
(``lis``, and ``lis_eco`` after commit 507fec0), apart from run times.

=================================== ==================== ====================
figure (sign-off)                   ``lis``              ``lis_eco``
=================================== ==================== ====================
setup at SS                         +56.1 ps             +36.4 ps
hold at FF, at SS                   +11.6 ps, +42.7 ps   +11.2 ps, +44.2 ps
static IR drop                      1.04%                1.04%
power at the workload               90.4 mW              90.9 mW
standard cells, routed              89,634               89,656
=================================== ==================== ====================

The 900 MHz grade
-----------------

``make signoff-900`` took 55 minutes, 51 of them the sign-off of
``lis_900``. Every step passed::

    SIGNOFF PASS lis_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    timed shift SS: 8 chains right, no timing-check violation; 89182 cells, 2209204 paths, ...
    timed shift FF: 8 chains right, no timing-check violation; 89182 cells, 2209858 paths, ...
    make signoff: every step passed

Every figure of the report equals that of run 063, apart from run times:
setup +51.3 ps at SS, hold +15.9 ps at FF (mode ``shift``) and +35.1 ps at
SS, port registers within 49.3 ps of their mean (bar 55.55 ps), IR drop
1.14%, 102.3 mW at the workload, 90,343 routed cells.

Release 1.2
-----------

``make signoff-900-eco`` signs off the base with spares and then the
metal-only ECO on it. The equivalence of the routed netlists passed at both
levels, with the two clock-gate copies whose enable repair had rebuilt
proved equal by their cones::

    fold_gate_copies: rebuilt cone proved equal to its original's: u_dispatch.g_buffer[20].u_buffer_gate.u_icg_bank2/ENA over 28 leaves
    fold_gate_copies: rebuilt cone proved equal to its original's: u_dispatch.g_buffer[20].u_buffer_gate.u_icg_front_east/ENA over 28 leaves
    fold_gate_copies: 107 clock gate copies checked and folded onto their originals, 2 of their pins by equal cones, 1 taken spare flops named for their registers

The base's sign-off took 56 minutes and every step of its part passed::

    SIGNOFF PASS lis_900_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's sign-off took 70 minutes, and every step of its part passed, its
``frozen`` check (base layers, ports, pins, pin order, outline) and the bound
on rerouted nets among them::

    SIGNOFF PASS lis_900_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    slvt_share: PASS: build/lis_900_eco/pnr/final.v: 12718 of 93182 standard cells are SLVT (13.6%, limit 25%)
    mask_changes: 115 nets with other wiring than the base
    make signoff: every step passed

The whole command took 134 minutes. Every figure of both reports equals that
of run 063, apart from run times.

=================================== ==================== ====================
figure (sign-off)                   ``lis_900_spares``   ``lis_900_eco``
=================================== ==================== ====================
setup at SS                         +52.1 ps             +53.1 ps
hold at FF, at SS                   +18.3 ps, +45.6 ps   +18.3 ps, +46.7 ps
port registers about their mean     37.3 ps              37.2 ps
static IR drop                      1.14%                1.14%
power at the workload               102.2 mW             102.2 mW
nets rerouted, cells changed        n/a                  115, 0
=================================== ==================== ====================

Result
------

One clean checkout gave SIGNOFF PASS at all five levels, and every step of
the three commands passed. The block is signed off. Nothing was skipped or
run again, and ``signoff/pending`` stays absent. CI was not run on this
commit within the run; it had passed at commit 2dd1849, and the commits since
change documents alone.
