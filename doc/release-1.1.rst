Release notes 1.1
=================

Release 1.1 adds ``lis_900``, the 900 MHz grade of the load issue scheduler.
It is the release 1.0 RTL, with the reserve's dispatch floor at 21, built on
the updated kit, and it takes the slot of ``lis``: the same die, the same 16
macros at the same places and every pin at the same place on the same layer.
The layout of commit 9ef0dd6 replaces that of commit 71ffeca (run 060). Like
its base with spares, the grade now copies each clock gate into the tree
columns of its registers, keeps the gated branches of the dispatch input
registers in their channels, and repairs hold ahead of setup on global
routes.

``make signoff-900`` from a clean checkout of commit 183f1e7 gave SIGNOFF
PASS for ``lis_900`` with the record check, every own check passed, and it
wrote the grade's views (run 064). The release is signed off.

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
views, so those figures are estimates. The views were written in run 064.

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
setup at SS                         +51.3 ps         +36.4 ps
hold at FF                          +15.9 ps         +11.2 ps
port registers about their mean     49.3 ps          38.6 ps
                                    (bar 55.55)      (bar 62.5)
standard cells, routed              90,343           89,656
SLVT share                          16.1%            5.9%
static IR drop                      1.14%            1.04%
power at the workload               102.3 mW         90.9 mW
=================================== ================ ==============================

Figures from the whole sign-offs of run 064. The power is that of the
locked bench's workload run, which also runs the windows after a hold of a
load pipe and after a shared wait.

Pending rows
------------

None. No item of ``lis_900`` is pending.

Known weaknesses
----------------

- The port registers lie within 49.3 ps of their mean clock arrival at
  sign-off, 6.3 ps inside the bar of 5% of the period (run 064). A
  change to the grade's clock tree or to the registers on port paths must be
  read against that item.
- The grade's tree is 17 ps longer at SS than release 1.0's (385 ps against
  368 ps mean latency in the flow), and its cause was not read.
- The timed scan shift moves negative gate delays onto the wires before them
  only for cells whose unateness it knows by name, and fails on any other
  negative delay (run 063).
- Scan capture cycles are not simulated and no ATPG has been run.
- The register files have typical views only, so timing, power and IR drop
  through them are estimates.
- Four mutants survive that no stimulus under the interface reaches, as in
  release 1.0.
