Assertion guard from random starts
==================================

The RTL's assertions in ``lis_bank``, ``lis_steer``, ``lis_dispatch`` and
``lis_reserve`` are guarded by a checks-only flop, ``checks_armed``, that
reset sets. The guard was only tested for unknown bits, so from a random
two-state start it could begin at 1 and arm the checks before reset had
acted. Release 1.0 listed this as a weakness without a run that showed it.

Runs before the fix
-------------------

We ran the simulator's two-state random starts (``--two-state=random:N
--two-state-module lis``) for starts 1 to 40 and the tests ``latency``,
``reset_core``, ``reset_ring`` and ``workload``, 160 runs in all.

- 88 runs failed, the same 22 starts in every test, since the start state
  depends only on N.
- The failing lines were 350 and 353 of ``lis_bank.sv``, 121 of
  ``lis_steer.sv`` and 84 of ``lis_reserve.sv``, at 625 and 1,875 ps, the
  first two core edges. The internal reset rises only at 3,125 ps. In start 1
  the guard began at 1 in ``g_bank[3].u_bank`` and ``g_bank[0].u_steer``,
  exactly the instances that fired.
- Verilator with ``+verilator+rand+reset+2`` failed 64 of the 160 runs, 16
  starts, on ``lis_bank.sv`` alone.
- Every failing run still printed ``BENCH PASS`` and failed on its assertion.
  ``make bench-random`` failed at starts 11 and 12 too.

Cause and fix
-------------

There were two causes. The guard flop had no start value, so a random start
could arm it. A start value alone left 11 of the 40 starts failing in the
simulator. In those starts the reset synchronizer begins with the internal
reset high for one edge. That edge arms the guard while the properties
sample the state from before reset, and ``disable iff`` reads the guard's new
value.

The guard flop is now a ``bit``, which starts at 0 in both simulators from any
start state, and the checks read ``$sampled(checks_armed)``. No functional line
changed.

=================================== ================ ================
run                                 before           after
=================================== ================ ================
simulator, 160 random-start runs    72 passed        160 passed
Verilator, 160 random-start runs    96 passed        160 passed
``make bench-random``               4 of 6 passed    6 of 6 passed
synthesized netlist                 sha256 328c6a06  byte-identical
coverage, lines and branches        580/580, 177/177 580/580, 177/177
mutants caught (control logic)      29/30 (19/20)    29/30 (19/20)
=================================== ================ ================

The synthesized netlist is byte for byte the one built before the change, and
its equivalence check passes. A bank whose free count resets one short still
fires the checks from the same edge as before, with the same count of
messages. ``make bench-random-search`` repeats the search over ``latency`` and
``workload`` from starts 1 to 40 in about 22 s. It failed on the old RTL (36 of
80 runs passed) and passes on the new one.

Not run for this change: the gate-level bench, the placed and routed
equivalence checks and a whole sign-off. The clean ``make signoff`` of run 050
runs all of them on the changed RTL.
