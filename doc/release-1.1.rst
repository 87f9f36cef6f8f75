Release notes 1.1
=================

Release 1.1 adds ``lis_900``, the 900 MHz grade of the load issue scheduler.
It is the release 1.0 RTL built on the updated kit, and it takes the slot of
``lis``: the same die, the same 16 macros at the same places and every pin at
the same place on the same layer. The clean ``make signoff-900`` of commit
f55f8a2 with the release bars (run 051) gave SIGNOFF PASS for
``lis_900``, and the grade's own checks passed in the same run. Release 1.0
(``lis`` and ``lis_eco``) still builds and signs off as released (run 050).

Views
-----

``make LEVEL=lis_900 handoff`` writes the grade's views under
``build/lis_900/handoff/lis_900``.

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

Timing that passes through the register files rests on their typical-only
views, so those figures are estimates. The views were written in run 051.

Limits
------

The grade's locked limits are the specification's with the core clock at
1.111 ns in mode ``func``: the ring clock and scan shift at 10 ns, the same
uncertainty, cells, layers, IR limit, bench goals and outline. The core-clock
port budgets keep their share of the period (dispatch in at 48%, wakeup tags
at 40%, AGU results at 35.2%, an output delay of 56% on credits and issue),
the ring keeps 4.5 and 5.5 ns, and IR analysis takes the register files'
power scaled to 900 MHz (3.375 and 1.6875 mW). The sign-off's ``frozen`` table
holds the grade's ports, pin shapes, pin order and outline to release 1.0's
routed layout. No limit misstates the requirements.

Figures
-------

=================================== ================ ==============================
figure                              ``lis_900``      release 1.0 on the updated
                                                     kit (``lis_eco``)
=================================== ================ ==============================
core clock                          1.111 ns         1.25 ns
setup at SS                         +19.3 ps         +38.4 ps
hold at FF                          +13.0 ps         +14.5 ps
port registers about their mean     55.52 ps         46.7 ps
                                    (bar 55.55)      (bar 62.5)
standard cells, routed              91,166           87,834
SLVT share                          11.2%            6.3%
static IR drop                      0.99%            0.91%
power at the workload               88.9 mW          80.5 mW
=================================== ================ ==============================

Pending rows
------------

None. ``signoff/pending`` does not exist.

Known weaknesses
----------------

- The port registers lie within 55.52 ps of their mean clock arrival, 0.03 ps
  inside the bar of 5% of the period. A change to the grade's clock tree or
  to the registers on port paths must be read against that item.
- The routing stage's repair leaves -89.5 ps at global route, and the repair
  round after detailed routing closes it, so detailed routing starts short of
  timing (run 048).
- The front-end clock gates are clocked up to 214 ps before their registers,
  and their enables stand 37 ps behind the worst path at sign-off.
- The grade's clock tree is 58 ps longer at SS than release 1.0's, and its
  cause was not read.
- Scan shift is simulated with the routed delays at SS and FF, but capture
  cycles are not simulated and no ATPG has been run.
- The register files have typical views only, so timing, power and IR drop
  through them are estimates.
- Two mutants survive that no stimulus under the interface reaches, as in
  release 1.0 (run 046).
