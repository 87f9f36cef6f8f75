Release notes
=============

Release 1.0 of ``lis`` is not signed off. The frozen design was rebuilt on the
kit's cell list as it stood before the update, and the clean ``make signoff``
of commit a07734b (run 039) ended in SIGNOFF FAIL at ``lis`` with two checks
failed. Integration can plan with the figures below, and must not take the
database as a production block until a whole ``make signoff`` passes at both
levels.

Views
-----

``make handoff`` and ``make eco-handoff`` write the views of the frozen and of
the ECO database under ``build/handoff/frozen`` and ``build/handoff/eco``.

================ ===================================================
view             corner and mode
================ ===================================================
GDS              merged layout; the register files are empty cells
LEF              abstract of the routed block
Liberty          SS, TT and FF, one session a corner, mode ``func``
netlist          routed netlist without fillers
SPEF             extracted with the kit's rules (ECO: updated rules)
SDC              modes ``func`` and ``shift``
================ ===================================================

Timing that passes through the register files rests on their typical-only
views, so those figures are estimates. The views of this commit's layout have
not been built in a recorded run.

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

- ``lis:crossings``: scan chain 7 ends on the first stage of the ring domain's
  synchronizer of the core reset.
- ``lis:electrical``: 25 pins over the 320 ps slew limit at SS, at hold buffers
  of the repair stage.
- ``make-signoff``: the clean run stopped after the lis sign-off, so the ECO's
  sign-off, the own checks on that routed netlist and the hand-off views did
  not run in it, and the flow has changed since.

Known weaknesses
----------------

- Scan shift is simulated without delays, and no ATPG has been run.
- Three mutants survive that change nothing at the ports.
- The register files have typical views only, so timing, power and IR drop
  through them are estimates, and the IR drop is conservative by their
  clock-pin energy.
- The flow's setup reads about 15 ps pessimistic against sign-off's, since the
  layout tool's extraction is not sign-off's.
- The clock trunk pads the column nearest its root most, and that column
  launches the worst setup paths.
