Reserve floor: the sustained rate after a hold or a shared wait
===============================================================

The bench's workload run measured the rate only from a clean start, where
every level read 4.00 loads a cycle. The locked bench now also measures it
after load pipe 0 holds its results for four cycles, and after two loads of
each bank wait on one tag that is broadcast 40 cycles later, and reports the
lowest of the three windows of 1,000 cycles.

Runs before the fix
-------------------

We ran the locked bench on the RTL and model of commit d3af9aa (floor
``R`` = 18) with ``signoff run signoff/lis.toml --only bench``. Its 16 items
passed, but the workload printed::

    note: loads a cycle 4.00 from a clean start, 3.43 after a hold of load pipe 0, 3.43 after a shared wait
    figures: bench_loads_per_cycle=3.43 bench_cycles=6190 bench_dispatch_issue_cycles=6 bench_replay_issue_cycles=3

3.43 is under the specification's 3.5, so the ``goals`` check of every level
fails on it.

Cause
-----

At full rate each bank counts ``N`` = 18 non-replay loads of the other banks,
so the issue rule ``F >= N + 3`` lets the banks issue at full rate only while
each has at most three entries in use. The dispatch floor of 18 let dispatch
refill a bank to five or six entries. A hold or a shared wait leaves a few
ready loads in each bank, and the block settles at five in each (``F`` =
19). In one cycle of seven ``N`` reaches 18 and no bank issues. Dispatch
inserts nothing then, and in each of the other six cycles it inserts one
load a bank, exactly what issued, so the backlog never drains: 24 loads in 7
cycles.

Fix
---

The floor is now ``R`` = 21, ``3 (L + 4)``, the most room that the issue
rule asks of a bank at ``L`` = 3 (commit ddeb430, one constant in the RTL and
one in the reference model). Dispatch no longer fills a bank beyond what the
issue rule lets it drain at full rate, so a bank with a backlog receives no
insert until it is back at the floor. The third term of the dispatch limit
now binds only with a load pipe slower than three cycles, as the
specification says. The least depth becomes 23, under the chosen 24. A bank
now holds at most 3 dispatched loads that wait for their base, against 6.

=================================== ================ ================
figure                              ``R`` = 18       ``R`` = 21
=================================== ================ ================
loads a cycle, clean start          4.00             4.00
after a four-cycle hold of pipe 0   3.43             4.00
after a shared wait of two a bank   3.43             4.00
bench items passed                  16 of 16         16 of 16
dispatch to issue, replay to issue  6, 3 cycles      6, 3 cycles
synthesized standard cells          65,602           65,973
=================================== ================ ================

The synthesized count is of release 1.0's netlist on the kit's cell list
before the update. The constant changes the compare logic of the floor only,
and synthesis then maps the whole netlist afresh, so the count moves by 371
cells and every level is laid out again (runs 058 to 060).
