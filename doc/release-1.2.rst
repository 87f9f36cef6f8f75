Release notes 1.2
=================

Release 1.2 adds two levels of the 900 MHz grade. ``lis_900_spares`` is the
grade rebuilt with spare cells in its base layers, from the same RTL, kit,
die, pins and macros, so that a late functional change can go in on the metal
and via masks alone. ``lis_900_eco`` is such a change, made on that base's
routed database: CTRL bit 2, BASE_OFF, which skips the base-value rule of the
bank choice (*Interface of the load issue scheduler*, Registers).

Both levels are built on the RTL with the reserve's dispatch floor at 21. The
base of commit 9ef0dd6 and the ECO on it replace those of commit 71ffeca
(runs 060 and 062). The ECO's spares and routes are new, since the base's
placement is new, and eight spares that the router could not reach are
listed as not to be taken.

``make signoff-900-eco`` from a clean checkout of commit 183f1e7 gave
SIGNOFF PASS for ``lis_900_spares`` and ``lis_900_eco`` with the record
check, every own check passed at both levels, and it wrote both sets of
views (run 064). The release is signed off.

Views
-----

``make LEVEL=lis_900_spares handoff`` and ``make LEVEL=lis_900_eco handoff``
write each level's views under ``build/LEVEL/handoff/LEVEL``.

=================================== =================================================
file                                corner and mode
=================================== =================================================
``lis.gds``                         merged layout; the register files are empty cells
``lis.lef``                         abstract of the routed block, outline and pins as
                                    release 1.0's
``lis_SS.lib``, ``_TT``, ``_FF``    one session a corner, mode ``func``, 1.111 ns
``lis_CORNER_outputs.rpt``          clock to output of the ``iss_`` and ``crd_``
                                    ports at SS, TT and FF
``lis.v``                           routed netlist without fillers
``lis.spef``                        the updated kit's extraction rules
``lis_func.sdc``, ``lis_shift.sdc`` constraints of each mode at the grade's period,
                                    budgets resolved
=================================== =================================================

The spare cells by group, region and place are in the base's
``pnr/reports/spares.rpt``, and those that the ECO took, with the patch gate
each one implements, in the ECO's ``map/spares_taken.tsv``. Timing through
the register files rests on their typical-only views, so those figures are
estimates.

Limits
------

Both levels are judged under the grade's locked limits (core clock
1.111 ns in ``func``, the port budgets at their share of the period, the
register files' power scaled to 900 MHz). The base's ``frozen`` table holds
ports, pin shapes, pin order and outline to release 1.0's routed layout. The
ECO's holds the base layers, ports, pin shapes, pin order and outline to the
base's routed layout, so no cell is sized, moved or swapped to another
threshold voltage, and it bounds the rerouted nets at 150. No limit misstates
the requirements.

Figures
-------

=================================== ==================== ====================
figure (sign-off, run 064)          ``lis_900_spares``   ``lis_900_eco``
=================================== ==================== ====================
setup at SS                         +52.1 ps             +53.1 ps
hold at FF, at SS                   +18.3 ps, +45.6 ps   +18.3 ps, +46.7 ps
port registers about their mean     37.3 ps              37.2 ps
                                    (bar 55.55)          (bar 55.55)
standard cells, routed              93,182               93,182
SLVT share                          13.6%                13.6%
static IR drop                      1.14%                1.14%
power at the workload               102.2 mW             102.2 mW
spares taken, nets rerouted         n/a                  52, 115 (bound 150)
cells sized, moved or swapped       n/a                  0
=================================== ==================== ====================

Pending rows
------------

None. No item of either level is pending.

Known weaknesses
----------------

- Spares of a group abut one another, and the held wiring leaves some pins
  without access: eight spares are listed as not to be taken.
- The ECO's nets run far round the held wiring, and 18 spare buffers carry
  them. The changed read-back cone takes more spares than a hand edit would.
- No spare flop is on ``ring_clk``, so a change in the ring's domain would
  need another base.
- The equivalence checker pairs neither copied clock gates nor a spare flop
  under its spare's name: the project's proof folds the copies after checking
  them against their originals, and names the taken flop for its register.
  Where repair rebuilt a copy's enable logic, that check proves the two cones
  equal by evaluating every assignment of up to 32 leaves, and a larger cone
  fails it.
- Scan capture is not simulated, no ATPG has been run, and four mutants
  survive that the interface cannot reach, as in releases 1.0 and 1.1.
