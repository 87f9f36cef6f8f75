Surviving mutants
=================

The mutation check of run 044 caught 28 of 30 mutants (19 of 20 in control
logic). We worked each survivor through the specification and tried to reach
it. One is now caught, and two cannot be reached by any stimulus that the
interface allows.

Stride-table collision compare
------------------------------

Mutant 0 holds ``st_write_index[8*h +: 8] == read_index[s]`` at 0 in
``u_predict.collide``. A slot then reads a stride-table row from the macro in
the cycle in which training writes it, instead of taking the bypass. The
register-file model returned the old row, and the reference model allows the
old row among the reads that a PC with loads in flight may see, so the bench
passed.

The specification makes a read and a write of one row at the same edge
undefined, so the models now say so. Both register-file models return unknown
data for such a read until the next read, and raise an error naming the macro
and the row. The check runs at the falling edge of the read clock, after both
rising-edge blocks, so the order of the two clock pins in a time step does not
matter, and it compares only enables that are exactly 1 and addresses without
unknown bits. The error is given only once both clock pins of the macro have
been idle together for eight cycles. Before reset has acted the enables and
addresses are arbitrary, and in scan shift every clock gate is open, so neither
case leaves such a gap and neither gives a false error. A first version fired
at time 0, where a random start state gave a falling edge of zero length, so a
real pulse is required.

Results, in a clone of commit 62582d9 with the new models:

============================================ ===========================================
run                                          result
============================================ ===========================================
bench, twelve runs, all-ones start           pass
bench, all-zeros and seven random starts     pass (built without the RTL's assertions)
sign-off ``lock,design,bench``               PASS, 16 of 16 items, 58 s
bench in the four-state simulator            12 of 12 pass
gate-level bench on run 044's netlist        48 of 48 pass
four-state reset, scan shift, timed shift    pass, their self-tests too
mutant 0 in a copy of ``lis_predict.sv``     9 of 12 runs fail, for example
                                             ``g_replica[2].u_high.u_macro: row 101 read
                                             and written at the same clock edge``
sign-off ``coverage,mutants``                29 of 30 caught, 19 of 20 in control logic;
                                             580 of 580 lines, 177 of 177 branches
============================================ ===========================================

No run of the unmutated design makes a collision, so the rule of the
specification holds in every bench run.

Ready bit of insert port 1 (not reachable)
------------------------------------------

Mutant 1 holds ``insert_ready[1]`` at 1 in
``insert_entry0[e] ? insert_ready[0] : insert_ready[1]`` of bank 1. In the
mutated netlist it acts on entry 9 alone. A dispatched load uses insert port 1
only beside a second dispatch insert, which needs at least 20 free entries, or
beside one re-steer insert, which needs at least 19. At a depth of 24 at most
five entries are then valid, and port 1 takes the highest free entry, so such a
load lands in entries 18 to 23. Entry 9 is written through port 1 only when
entries 10 to 23 are all valid, and port 1 then carries a second re-steer, whose
ready bit is 1 anyway.

With the same fault put on each entry of each bank by a plusarg in a copy of
``lis_bank.sv``, entries 18 to 23 are caught by ``+test=order`` in all four
banks (for example ``lqi 105 ... issued before its base tag 104 was
broadcast``), and entries 9 and 17 survive all twelve runs. A counter in the
same copy showed that no dispatched load took an entry below 18 through port 1
in 24 runs, over 41 to 55 such inserts a bank in ``+test=order``.

Capture of a ring request (not reachable)
-----------------------------------------

Mutant 96 inverts ``state == IDLE && request_sync`` as the condition that
captures the request's address, data and stale flag in ``u_csr``. The access
then uses the values of the cycle before the request is taken. They differ
only if address or data change between those cycles, which the four-phase
crossing forbids (the station loads them at least one ring cycle before it
raises the request and holds them until it sees the acknowledge), or if the
request rises in the second cycle after a core reset with the stale flag set.

The stale flag is never set under the interface's reset rules. Counted from the
fall of ``core_rst_n`` at T0 in mode ``func``, the core reset level is up within
3 core cycles (3.75 ns), the station sees it within two more ring edges
(23.75 ns) and drops the request at the next (33.75 ns), and the core side sees
the request low two core cycles later (36.25 ns). The reset lasts at least four
ring cycles (40 ns), so the core domain first runs at 43.75 ns or later, with
the request low for at least five core cycles before, which sets ``armed``. A
ring reset lowers the request and leaves ``armed`` set. The bound holds for any
core period up to 3.3 ns.

A probe in copies of ``lis_csr.sv`` and the bench compared the mutant's values
with the design's at every access, through the core-reset and ring-reset
sweeps at every core cycle of delay and four ring clock phases: no difference
and no stale access in about 1,050 and 2,040 accesses a phase. With resets
shorter than the minimum it found differences (18, 9 and 1 at 8, 16 and 24 core
cycles, none at 28), so the probe sees the case where it exists.

Other findings
--------------

- The RTL's assertions (in ``lis_bank``, ``lis_steer``, ``lis_dispatch`` and
  ``lis_reserve``) can fire at time 0 when the simulator starts from random
  values, because their guard flop ``checks_armed`` is only checked for unknown
  bits and a random start can set it to 1. This was seen in ``lis_bank``. The sign-off's bench starts
  from all ones and its gate-level runs carry no assertions, so no sign-off
  result depends on it. The RTL is frozen, and the guard is left as it is.
- The error message names the macro twice in the log, since both simulators
  print the instance as well.
