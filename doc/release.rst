Release notes
=============

Release 1.0 of ``lis`` is the frozen block ``lis`` on the kit's cell list as
it stood before the update, and its kit-update ECO ``lis_eco``. Its RTL has
the reserve's dispatch floor at 21, so the block keeps four loads a cycle
after a hold of a load pipe or a shared wait (*Load issue scheduler
specification*, Reserve). The layouts of commit 9ef0dd6 replace those of
commit 71ffeca, with the die, the 16 macros and every pin in place (runs 058
and 059).

``make signoff`` from a clean checkout of commit 183f1e7 gave SIGNOFF PASS
for ``lis`` and ``lis_eco`` with the record check, every own check passed at
both levels, and it wrote both sets of views (run 064). The release is signed
off.

Views
-----

``make handoff`` and ``make eco-handoff`` write the views of the frozen and of
the ECO database under ``build/handoff/frozen`` and ``build/handoff/eco``.

=================================== =================================================
file                                corner and mode
=================================== =================================================
``lis.gds``                         merged layout; the register files are empty cells
``lis.lef``                         abstract of the routed block
``lis_SS.lib``, ``_TT``, ``_FF``    one session a corner, mode ``func``
``lis.v``                           routed netlist without fillers
``lis.spef``                        the kit's extraction rules (ECO: updated rules)
``lis_func.sdc``, ``lis_shift.sdc`` constraints of each mode, budgets resolved
=================================== =================================================

Timing that passes through the register files rests on their typical-only
views, so those figures are estimates. Both sets of views were written in
run 064.

Limits
------

The locked limits are the specification's: setup and hold at SS and FF with 5%
OCV, SLVT at most 25% of instances, static IR drop within 3% a rail, 7 and 5
cycles of latency, 3.5 loads a cycle, 66,000 planned standard cells (1.5 times
allowed), and the outline fixed at RTL freeze (die 323.62 x 81.00 um). The ECO
is judged under the same limits with its own frozen table and a budget of 10%
of the frozen standard cells.

Open items
----------

None. No item is pending at either level.

Known weaknesses
----------------

- The timed scan shift moves negative gate delays onto the wires before them
  only for cells whose unateness it knows by name, and fails on any other
  negative delay (run 063).
- Scan capture cycles are not simulated and no ATPG has been run.
- Four mutants survive that no stimulus under the interface reaches (run 059
  and run 046).
- A bank keeps at most three entries for dispatched loads that wait for
  their base, against six before the floor changed.
- The register files have typical views only, so timing, power and IR drop
  through them are estimates, and the IR drop is conservative by their
  clock-pin energy.
- The ECO's nine-input replacement has acted on no real instance, since the
  frozen netlist holds none.
- The flow's setup reads 10 to 15 ps pessimistic against sign-off's, since the
  layout tool's extraction is not sign-off's.
