Release notes
=============

Release 1.0 of ``lis`` is signed off at both levels. The clean ``make
signoff`` of commit 565787e with the release bars (run 047) gave SIGNOFF PASS
for the frozen block ``lis`` and for its kit-update ECO ``lis_eco``, and the
project's own checks passed in the same run. The frozen design is built on
the kit's cell list as it stood before the update, and the ECO takes the
update on that database. A clean ``make signoff`` of commit cea35da,
after release 1.1's changes, rebuilt both layouts byte for byte and signed
them off again with the same figures (run 050).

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
run 047.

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

None is pending. Both sign-off runs passed, and ``signoff/pending`` has been
removed.

Known weaknesses
----------------

- Scan shift is simulated with the routed delays at SS and FF, on the frozen
  and the ECO netlist, but capture cycles are not simulated and no ATPG has
  been run.
- Two mutants survive that no stimulus under the interface reaches (run 046).
- The RTL's assertions could fire at time 0 from a random start state, since
  their guard flop was only checked for unknown bits. The guard was mended in
  the checks' code after the release, with the synthesized netlist unchanged
  (run 049).
- The register files have typical views only, so timing, power and IR drop
  through them are estimates, and the IR drop is conservative by their
  clock-pin energy.
- Hold at FF closes with 13.9 ps in the frozen block and 14.5 ps after the
  ECO, from a 12 ps aim of the repair round after routing.
- The ECO's nine-input replacement has acted on no real instance, since the
  frozen netlist holds none.
- The flow's setup reads 10 to 15 ps pessimistic against sign-off's, since the
  layout tool's extraction is not sign-off's.
- Clock gates whose registers spread over both front-end halves are clocked
  up to 219 ps before their last register, which shortens their enable paths.
  They stand 6 ps behind the worst setup path at sign-off (run 044). Four
  other clock trees were tried and routed worse (run 043).
