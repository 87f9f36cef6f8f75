Flow and sign-off timing on one layout
======================================

On the routed layout of run 030 the flow's final stage read +37.6 ps of setup at
SS and +13.4 ps of hold at FF, and sign-off read +51.8 and +6.8 ps. The hold
margin of 15 ps thus left 6.8 ps at an AGU input port (``agu_word[71]`` into
``u_resteer.g_port[0].word[71]``). We timed the same database of run 030 in the
layout tool four ways, each at both corners in one session.

========================================== =========== ==========
timing of the run 030 database             setup SS    hold FF
========================================== =========== ==========
flow: constraints, then its extraction     +37.6       +13.4
its extraction, then constraints           +37.6       +11.2
OpenROAD's plain extraction, then          +37.6       +11.2
constraints
sign-off's SPEF of each corner, then       +50.1       +6.0
constraints
sign-off (run 030)                         +51.8       +6.8
========================================== =========== ==========

Two causes add up.

- The port budgets count from the register nearest the mean clock arrival, and
  the constraints choose that register when they are read. The flow read them
  before the wires were extracted, so it chose from latencies without wires. At
  FF that register lay 2.2 ps later than the one chosen on extracted wires, and
  every port path read 2.2 ps better in hold.
- The layout tool's extraction is not sign-off's. Sign-off extracts with
  OpenROAD's extractor from the same rules, and the same SPEF serves all three
  corners. On the port path the tool's extraction put 8.6 fF on the input net
  where sign-off's put 7.6 fF, so the data arrived 4.7 ps later, and the capture
  clock arrived 2.6 ps earlier. Together the hold check read 5.2 ps better than
  sign-off's. On the long setup paths the same difference is pessimistic, by
  about 13 ps. Via resistances were the same in both (17.2 ohm for V1 to V3).

Read into the tool, sign-off's own SPEF gives slacks within 1.7 ps of sign-off
(setup) and 0.8 ps (hold). The remaining gap is the timer's.

Fix
---

The final, repair and ECO stages now extract first and read the constraints
after, so the reference register is chosen as sign-off chooses it. The hold
margin of the repair stages stays at 15 ps, which covers the 5.2 ps that the
tool's extraction reads optimistic at FF with sign-off's 8 ps of uncertainty
already in the constraints. The flow's setup figure stays pessimistic by about
13 ps against sign-off's.

Not done: the flow still times with the tool's own extraction. Reading
sign-off's extraction in the flow would need OpenROAD's extractor as a stage of
its own, and the tool's extraction did not fail at any step, so we kept it and
set the margin from the measured gap. The rebuilt layout's figures are in
run 038.
