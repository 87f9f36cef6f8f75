Load issue scheduler specification
==================================

The block ``lis`` issues loads for one core of the server processor, and each
of the 128 cores carries one. Rename dispatches up to four loads a cycle. A
stride and base-register predictor tags each load with one of the four L1 data
banks, and the load waits in that bank's sub-queue until its base register is
ready. Each sub-queue issues its oldest ready load to its own load pipe, so
peak issue is four loads a cycle. The load pipes return every load's AGU result
with its issue word. A load whose address lies in another bank is re-steered
into that bank's sub-queue, issued again and used to train the predictor.

The block is flat, one level, on ASAP7 at 800 MHz, with about 50,000 standard
cells and 16 SRAM macros, in a 4:1 outline between rename and the integer
scheduler on the north side and the load-store unit on the south side. The
ports, registers and every outcome that verification needs are given in
*Interface of the load issue scheduler*, which is binding. This note gives the
design behind them, with its clocking and floorplan, and derives the main sizes
and margins.

Units and data flow
-------------------

=================== ===========================================================
module              job
=================== ===========================================================
``lis``             top, instances and wiring only
``lis_dispatch``    input registers, dispatch pipe, dispatch buffer of 24 loads,
                    credit return, wakeup compare of every load not yet in a
                    sub-queue
``lis_predict``     four stride-table replicas, the 256 stride-table valid bits in
                    flops, the base-value table of 32 registers, bank choice
``lis_train``       picks the updates from the four AGU results, writes all
                    replicas together, updates the base-value table
``lis_steer``       insert arbitration, one copy in each bank
``lis_resteer``     AGU result registers, bank compare, routing of re-steered
                    loads to their bank
``lis_bank``        one sub-queue (four instances), with entry state, wakeup
                    compare, age matrix, select, payload macros and issue register
``lis_age_matrix``  age matrix of one sub-queue
``lis_reserve``     loads in flight, free entries of each bank, the reserve rule
``lis_csr``         registers and event counters, core domain
``lis_ring_node``   ring station, ring domain, and the request and acknowledge
                    crossing to ``lis_csr``
wrappers            ``lis_sram_2p_128x64``, ``lis_sram_2p_32x46``,
                    ``lis_clock_gate`` (ICG with test enable), ``lis_sync``,
                    ``lis_reset_sync``
=================== ===========================================================

A load enters on ``dsp_`` at the north edge and passes the predictor in the
middle of the block. The steering logic of its bank inserts it into the
sub-queue, or the dispatch buffer holds it while the bank has no room. The bank
selects it when its base register is ready and sends it on ``iss_`` at the
south edge. Its AGU result comes back on ``agu_`` under the same bank. From
there the result goes to training in the middle and, when the address names
another bank, across the block to the bank that owns it.

The sub-queue depth ``QUEUE_DEPTH`` is the sizing parameter. The plan set it at
32, and the first synthesis counted cells to set it between 24 and 32 nearest
50,000 standard cells. Depth 32 gave 75,797 cells and depth 24 gave 64,355 (65,787 with the reset
bypass cells of the final RTL), so
we set 24, the edge of the range. The planned size is therefore corrected to
66,000 standard cells, the count at depth 24; the estimate of 50,000 is missed
by 31%, and no function was cut to reach it. The payload organization below
serves at most 32 entries, and the reserve rule sets a least depth of 23 (see
Reserve).

The table gives the size by unit. It comes from a synthesis at depth 24 that
keeps every module as a level (``make synth-units``), whose total is 62,269
cells, 5.1% under the flat netlist's 65,602, because flat synthesis optimizes
across the units. The flip-flops equal the flat netlist's. A unit's row leaves
out the units inside it.

=================== ========= ============== ========== =======
unit                instances standard cells flip-flops share
=================== ========= ============== ========== =======
``lis_bank``        4         20,332         5,332      32.7%
``lis_dispatch``    1         20,156         2,863      32.4%
``lis_age_matrix``  4         6,232          1,104      10.0%
``lis_predict``     1         6,016          723        9.7%
``lis_csr``         1         3,090          686        5.0%
``lis_steer``       4         2,932          0          4.7%
``lis_train``       1         1,193          141        1.9%
``lis_resteer``     1         973            444        1.6%
``lis_reserve``     1         610            25         1.0%
``lis_ring_node``   1         371            95         0.6%
wrappers            225       230            12         0.4%
``lis`` (top)       1         134            0          0.2%
total                         62,269         11,425     100%
=================== ========= ============== ========== =======

The four banks with their steering and age matrices take 47% of the cells and
56% of the flip-flops, for 24 entries of 38 bits that each compare six tags, the
age matrix and the insert multiplexers. Dispatch takes 32%, mostly for its
24-entry buffer of 84-bit words and the multiplexers that offer each bank its
two oldest loads.

Pipelines
---------

Cycle numbers follow the conventions of the interface. Cycle 0 of the dispatch
path is the cycle in which the load is on ``dsp_``, and cycle 0 of the replay
path the cycle in which the AGU result is on ``agu_``.

===== =================================================================
cycle dispatch path
===== =================================================================
0     ``dsp_`` registered at the north edge
1     PC hash, stride-table read address, base-value read, base plus
      displacement
2     stride-table data, last address plus stride, bank choice
3     insert arbitration in the bank, entry and payload write, or the
      dispatch buffer
4     select by age matrix, payload read address
5     payload data, issue register
6     ``iss_`` valid
===== =================================================================

===== =================================================================
cycle replay path
===== =================================================================
0     ``agu_`` registered at the south edge, under its bank
1     bank compare, crossing to the target bank, insert into its
      sub-queue, and that bank's select, which takes an incoming
      re-steer ahead of its age pick
2     issue register, with the payload from the AGU result
3     ``iss_`` valid
===== =================================================================

- Dispatch to issue takes 6 cycles without contention, against the
  specification's limit of 7.
- AGU result to replayed issue takes 3 cycles, against a limit of 5. With three
  re-steers into one bank in one cycle, the last of them issues 5 cycles after
  its AGU result, so the limit holds even then.
- A tag broadcast in cycle ``W`` sets the ready bit of a waiting entry at the
  end of ``W``. The entry is selected in ``W+1`` and is on ``iss_`` in
  ``W+3``.
- A selected load is on ``iss_`` two cycles after its select.

A re-steered word crosses the block once, in replay cycle 1, into the target
bank. There it is written into an entry, or, for the direct issue, held in a
register from which the issue register takes it in cycle 2.

Payload and memories
--------------------

==================== ===== ============================================================
macro                count use
==================== ===== ============================================================
fakeregfile_128x64   8     stride table, one replica of two macros for each dispatch
(8.36 x 33.6 um)           slot. A row holds the tag, last address [9:0], stride [9:0]
                           and confidence. Index bit 7 selects the macro of the pair.
fakeregfile_32x46    8     payload, two macros for each bank
(6.08 x 16.8 um)
==================== ===== ============================================================

Payload organization
~~~~~~~~~~~~~~~~~~~~

Entry ``e`` of a bank owns row ``e`` of both payload macros, and one bit of the
entry names the macro that holds its payload. The two inserts of a cycle go one
into each macro, into any two free entries, so two inserts never need one write
port (review finding R1). The bank reads one row a cycle, from the macro named
by the selected entry.

The issue word has 85 bits. Its training context without the replay bit (bits
83 to 38) is exactly 46 bits, so it fills a macro row. The dispatch fields
(bits 37 to 0) sit in flops, where the base tag is needed anyway for the wakeup
compare. Each entry also holds valid, ready, the replay bit and the macro bit in
flops, which makes 42 flops an entry.

The stride table keeps its 256 valid bits in flops with reset, one vector for
all four replicas, because the macros have no reset and an unwritten row reads
unknown (R7). Slot ``s`` reads only replica ``s``. Training writes the same row
of all four replicas, so at most two updates are made a cycle, one in each half
of the table.

No row is read and written in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reads are synchronous. The address is sampled at the clock edge and data appear
about 220 ps later. A read and a write of one row at the same edge are
undefined, and the design never makes one. The macro models return unknown
data for such a read and report an error once the macro's clock pins have been
idle for eight cycles, since before reset and in scan shift the clocks run
with arbitrary enables and addresses.

- Payload macros. An insert writes only an entry that the registered free
  vector shows free. An entry selected in cycle ``c`` has its read address
  sampled at edge ``c`` and becomes free at that edge, so the earliest write to
  its row is at edge ``c+1``. A newly written entry becomes valid at its write
  edge and cannot be selected before the next cycle. The read enable is given
  only with a selected valid entry, so an idle read address can never point at
  a row being written.
- Stride table. When a slot reads a row that training writes at the same edge,
  the read of that macro is not made. The written entry, its valid bit
  included, is held in a register and taken instead of the macro data in the
  next cycle. The read thus returns the written entry, as the interface's
  table of requests that meet requires.

Clock gating of the macros
~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro Liberty charges 1.345 pJ on each edge of each clock pin, 2.69 pJ a
cycle, which is 2.15 mW a pin at 800 MHz. Ungated, the 16 macros draw 68.9 mW
at their clock pins, on top of the 36 mW that IR analysis adds, about 105 mW in
all (R12). Each macro clock pin therefore has its own clock gate.

The enable of a clock gate is checked against the clock at the gate, earlier
than the macro's own pins, so an enable must settle well before the end of the
cycle (F3).

- A stride-table read clock runs for a valid slot whose index bit 7 selects
  that macro, both known early in dispatch cycle 1.
- A stride-table write clock runs for a training update in that half, which
  comes from a register.
- A payload read clock runs when the bank's age pick falls on an entry of that
  macro. The pick comes from registered state and not from the re-steer, so the enable
  settles about 300 ps into the cycle. When a re-steer takes the bank's issue,
  the read for the age pick is still made, its data are discarded, and the
  picked entry stays valid.
- A payload write clock runs for an insert into that macro. The decision waits on
  the re-steer crossing, so this is the tightest enable. If placed timing fails
  its check, the enable becomes a registered superset (an insert candidate or
  a possible re-steer for the bank) and the write enable pin keeps the exact
  decision.

At the sustained workload the write clocks run nearly every cycle and the read
clocks about half of the cycles, so we estimate that gating saves about a
quarter of the clock-pin energy there, and all of it when the block is idle.
The IR figure therefore stays conservative by most of the clock-pin energy.

The macros have a typical view only, so every timing figure against them
carries a 10% derate and is an estimate.

Dispatch buffer and credits
---------------------------

The pool is 24 credits. It covers every load from ``dsp_`` until it enters a
sub-queue, in the dispatch pipe or in the dispatch buffer. The buffer has 24
places, the whole pool, so it can never overflow whatever the banks do. A
credit falls due in the cycle its load enters a sub-queue. Up to eight loads can
enter in one cycle (two in each bank) while ``crd_count`` carries at most four,
so a pending-credit counter holds the rest and returns them at up to four a
cycle (R3).

The credit loop is 5 cycles:

====== ===================================================
cycle  step
====== ===================================================
t      load on ``dsp_``, credit spent
t+3    load inserted, credit due
t+4    credit on ``crd_count``
t+5    the credit is spent on the next dispatch
====== ===================================================

- At four loads a cycle, 4 x 5 = 20 credits are away from rename at any time.
  The pool of 24 sustains 24 / 5 = 4.8 loads a cycle, and the 4 extra credits
  absorb one cycle of delay in the loop.
- The 5-cycle loop assumes that rename spends a credit in the cycle after it
  arrives, using the 700 ps that the output delay of ``crd_`` leaves it. If
  rename registers ``crd_count`` first, the loop is 6 cycles and 24 credits
  sustain exactly four loads a cycle with nothing to spare.
- After reset rename starts from zero and the block returns the whole pool,
  four a cycle, in cycles ``E+4`` to ``E+9`` (R8).

Reserve
-------

Re-steers never wait, so every bank must have a free entry for each load that
could still re-steer into it. Only non-replay loads issued by the other banks
can do so, since a load never re-steers into its own bank and a replay never
re-steers again (R2).

Window of a load in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~

We fix the load pipe latency ``L``, from ``iss_`` to ``agu_``, at 3 cycles. A
non-replay load selected in cycle ``s`` is in the registered count ``N[c]`` of
every other bank from cycle ``s+1`` to ``s+6``, and drops out at the end of
``s+6``.

=========== ==================================================
cycle       step
=========== ==================================================
s           select
s+1         first cycle in ``N[c]``
s+2         on ``iss_``
s+2+L = s+5 AGU result on ``agu_``, registered
s+6         result taken, re-steer inserted, last cycle in ``N[c]``
=========== ==================================================

A load is therefore counted in ``L + 3`` = 6 cycles. Each of the three other
banks selects at most one load a cycle, so at ``L`` = 3 at most
``3 (L + 3)`` = 18 loads are counted against one bank.

Rules
~~~~~

The counts are registered. At the start of each cycle, bank ``c`` has ``F[c]``
free entries and ``N[c]`` non-replay loads of the other banks counted against
it.

- A non-replay load selected in bank ``a`` issues only if every other bank
  ``c`` has ``F[c] >= N[c] + 3``. The 3 covers the other banks' selects of the
  same cycle, which the registered counts do not show yet. A cycle in which
  this holds a ready load back is counted in RESSTALL.
- Replays always issue, directly or from an entry, and are never counted. A
  ready replay is always the age pick, because re-steers are inserted as
  oldest, so the rule is applied after the pick.
- Dispatch inserts at most ``min(2, F[c] - R, F[c] - N[c] - 3)`` loads into bank
  ``c`` in a cycle, with the floor ``R`` = 21.
- The direct issue of a re-steer uses no entry, so reserving one entry for
  every load in flight is conservative.

The floor is the most room that the issue rule can ask of a bank at ``L`` =
3, ``R = 3 (L + 3) + 3 = 3 (L + 4)``. Dispatch therefore never fills a bank
beyond the point at which the bank would hold back the other banks' issues,
and a bank full of waiting loads leaves the others at full rate. A bank that
holds more ready loads than the floor allows, after a load pipe has held its
results or after several loads have woken together, receives no dispatch
insert until it has drained to the floor, so every bank returns to full
rate. With a lower floor, dispatch can refill a
bank as fast as it drains, and the issue rule then stops every bank in each
cycle in which ``N[c]`` reaches 18.

The third term keeps the reserve when the load pipe is slower than ``L`` = 3,
where ``N[c]`` can exceed 18. At ``L`` = 3 it never binds, since there
``F[c] - N[c] - 3 >= F[c] - R``.

Least depth
~~~~~~~~~~~

Take independent, correctly predicted loads spread in turn over the banks, so
that each bank receives one load a cycle and issues one a cycle. A load
inserted at the end of cycle ``c`` is selected in ``c+1`` and frees its entry
at the end of ``c+1``. The registered free count of cycle ``c+1`` still shows
that entry as taken, so dispatch sees one entry in use when it inserts the
next load. The insert then needs

    QUEUE_DEPTH - 1 - 1 >= R, that is QUEUE_DEPTH >= R + 2 = 23.

At depth 22 a bank can take a load only every other cycle, and the block falls
to two loads a cycle. So 23 is the least depth at which 3.5 loads a cycle hold
at ``L`` = 3, and there the block sustains four. With the floor at
``3 (L + 4)``, the least depth for any latency is ``3 L + 14``.

=============== ==== ==== ==== ====
``L`` (cycles)  3    4    5    6
least depth     23   26   29   32
=============== ==== ==== ==== ====

The accepted range begins at 24, one above the bound at ``L`` = 3.
``+test=workload`` measures the rate at the chosen depth from a clean start,
after load pipe 0 has held its results for four cycles, and after two loads
of each bank have waited on one tag, and reports the lowest of the three.

The floor also bounds the block's reach on dependent loads. At depth 24 a bank
holds at most ``QUEUE_DEPTH - R`` = 3 dispatched loads that wait for their
base, at 32 it would hold 11. Further loads for that bank wait in the
dispatch buffer, where loads for the other banks pass them. This does not
touch the throughput target, which is set on independent loads.

A load pipe slower than 3 cycles stays correct. The floor stays as it is, the
third term and the issue rule hold issues back, and throughput falls (R6).

Order
-----

Each bank selects the oldest of its ready entries by its age matrix.

- Loads enter a bank in dispatch order, by group and then by slot. A load for
  bank ``b`` that cannot enter waits in the dispatch buffer, and no younger load
  for ``b`` enters ahead of it. Loads for other banks may pass it.
- The inserts of one cycle are ranked by dispatch age, buffered loads ahead of
  the pipe and then by slot, never by slot alone (R4).
- Re-steers are inserted as older than every entry of the bank, the lower AGU
  port first, and are ready.
- A bank takes at most two inserts a cycle. Re-steers come first, and dispatch
  fills what remains with its oldest loads for the bank.

The dispatch ranking of each bank is computed from registered state, in
parallel with the re-steer crossing. The number of inserted re-steers then only masks
the first, the second or both dispatch inserts, so the late crossing meets one
gate at the end of the insert path.

Wakeup
------

Every load not yet issued compares the six tags of each cycle, in the dispatch
pipe, the dispatch buffer and the sub-queues. Rename's ready bit covers every
broadcast before the dispatch cycle, and the block covers the dispatch cycle on.

A load that moves between structures in a cycle, into the input registers in
cycle 0, into the buffer, or into a sub-queue in its insert cycle, compares
that cycle's tags one cycle later against a registered copy (R10). The insert
path thus carries no tag compare.

=================================== ============================
tag broadcast in cycle ``W``        load on ``iss_``
=================================== ============================
``t <= W <= t+2``                   ``t+6``
``W = t+3`` (insert cycle)          ``t+7``
``W >= t+4``                        ``W+3``
=================================== ============================

Here ``t`` is the load's cycle on ``dsp_``. A broadcast in the insert cycle
costs one cycle, and the load still meets the limit of 7.

Prediction and training
-----------------------

Prediction and training follow the interface's section on prediction. The
index, the tag, the order of the bank choice and the update rules are given
there.

- The stride table is read in dispatch cycle 1 and its data arrive in cycle 2,
  where last address plus stride gives the bank. The base-value table is read
  in cycle 1 from flops, and base plus displacement is formed there.
- The training context travels with the load in its issue word, so the AGU
  result carries everything that training needs. It carries the stride-table
  tag, so a miss can allocate an entry (R5).
- Training takes the AGU registers of cycle ``t``, picks at most one stride
  update in each half of the table (the lowest AGU port wins) and up to four
  base-value updates, and is planned to write at the end of cycle ``t+2``. A
  load on ``dsp_`` in ``t+1`` or later then reads the written stride entry, and
  from ``t+2`` the written base value. The interface promises both from ``t+4``
  on, which leaves room for a register on the long wire from the south edge to
  the middle if placement needs one.
- Updates dropped by the two-a-cycle limit are counted in TRAINDROP.
- Several instances of one PC in flight all read the same entry, so each
  predicts from the last trained instance. A replay's AGU result does not
  train.

Requests that meet
------------------

Every case in which requests meet on one entry, row, register or port is listed
with its outcome in *Interface of the load issue scheduler*, section "Requests
that meet". The sections above give the mechanism for each of them.

Clocks, modes and constraints
-----------------------------

======================= ======================== =====================
item                    ``func``                 ``shift``
======================= ======================== =====================
``core_clk``            1.25 ns                  10 ns
``ring_clk``            10 ns, asynchronous      10 ns, asynchronous
setup, hold uncertainty 40 ps, 8 ps              40 ps, 8 ps
OCV                     5% early and late        5% early and late
macros (typical only)   10% derate               10% derate
``scan_en``             0 by case analysis       timed input on
                                                 ``core_clk``
``test_mode``           0 by case analysis       1 by case analysis
======================= ======================== =====================

- In ``shift`` only ``test_mode`` is held. ``scan_en`` is a timed input, so its
  fan-out and both the scan and the functional sides of every scan flop are
  timed at 10 ns (R9).
- In ``shift`` the reset synchronizers are bypassed, so ``core_rst_n`` and
  ``ring_rst_n`` are timed inputs on their own clocks.
- The two clocks are asynchronous in both modes. Every register path between
  them is bounded by one period of the receiving clock (1.25 ns into the core
  domain, 10 ns into the ring domain), ignoring clock latency, and has no hold
  check. The held address, data and reply thus settle before the synchronized
  level that qualifies them. Each reset port is bounded by one period of its
  own clock.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers, as the
sign-off measures them. Every output comes straight from a register.

======== ===== ====== ============================== ==========================
edge     ports dir    budget in ``func``             in ``shift``
======== ===== ====== ============================== ==========================
north    dsp\_ in     arrives at 600 ps              input delay 4 ns
north    wku\_ in     arrives at 500 ps              input delay 4 ns
north    crd\_ out    leaves at 550 ps, output delay output delay 6 ns
                      700 ps
south    agu\_ in     arrives at 440 ps              input delay 4 ns
south    iss\_ out    leaves at 550 ps, output delay output delay 6 ns
                      700 ps
west     ring  in     4.5 ns, 45% of 10 ns           input delay 4 ns
west     ring  out    leaves at 4.5 ns, output delay output delay 6 ns
                      5.5 ns
======== ===== ====== ============================== ==========================

- ``dsp_`` leaves 1,250 - 600 - 40 = 610 ps to the input registers, which sit
  beside their pins.
- ``wku_`` leaves 750 ps to every ready flop. This is the wakeup path below.
- ``crd_`` and ``iss_`` leave 550 - 40 = 510 ps from the clock at the output
  register to the pin, against about 100 ps of clock-to-output at SS.
- ``agu_`` leaves 1,250 - 440 - 40 = 770 ps to the AGU registers, which sit
  under their bank at the south edge.

Timing budgets
--------------

The figures below are at SS, 0.63 V, 100 C, in RVT. From the kit's tables we
take about 100 ps from clock to output and 25 ps of setup for a flop, and about
30 ps for a gate. The macros' pins need 50 ps of setup, 55 ps with their 10%
derate. A path's cells and nets carry the 5% late derate, and launch and
capture clocks that share only the root of the tree lose about a tenth of the
tree's latency, about 20 ps for a tree of 200 ps. Latencies and gate delays
here are hand estimates, and placed timing replaces them.

Wire
~~~~

The flow's layer RC gives 19.3 ohm/um and 0.172 fF/um on M5, and 12.5 ohm/um
and 0.147 fF/um on M7. 300 um of M5 has 5.8 kohm and 51 fF, and its distributed
delay of 0.38 RC is 113 ps. On M7 it has 3.8 kohm, 44 fF and 63 ps. With its
driver and a repeater, 300 um costs about 100 to 160 ps.

Wakeup path
~~~~~~~~~~~

The tags reach the pins at 500 ps and must set every ready flop by the next
edge.

===================================== ==========
item                                  ps
===================================== ==========
period less arrival                   750
setup uncertainty                     -40
flop setup                            -25
early derate of the capture clock     -10
available, before the 5% late derate  675
available for cells and wire          643
review's estimate at SS in RVT        540
slack, 675 - 1.05 x 540               108
===================================== ==========

The tag nets run from the middle of the north edge along the bank row on M4 to
M7, and each bank buffers its own copy. The kit update adds 8% capacitance
there, and 10% on M1 to M3. Since only the wire and load parts of the delay
grow, 10% of the whole path bounds the loss at 54 ps, and about 50 ps of slack
remains after the update. We require signed-off slack on these paths of at
least 10% of their data-path delay.

Re-steer and pick
~~~~~~~~~~~~~~~~~

This cycle holds the AGU register, the 2-bit bank compare, the crossing of up
to 300 um to the far bank, the port choice, the priority against the age pick,
the entry write and the issue-side register.

===================================== ==========
item                                  ps
===================================== ==========
period                                1,250
setup uncertainty                     -40
flop setup                            -25
clock OCV, launch and capture far     -20
available, before the 5% late derate  1,165
available from clock pin to D pin     1,110
plan's estimate at SS in RVT          880
slack, 1,165 - 1.05 x 880             241
===================================== ==========

The payload write ends at a macro pin, where the budget falls by 30 ps of
setup and derate. The wire is 100 to 160 ps of the path, and the kit update
adds at most 16 ps. Our column plan (see Floorplan) puts the far entries of
bank 3 about 330 um from the AGU registers of bank 0, a little beyond the plan's
300 um, which costs about 15 ps more (F5). If placed timing is short here, two
repairs are open. The bank compare can move to the ``agu_`` input in cycle 0,
which has 770 ps, so that the register holds a one-hot target bank. The flop
fields of a re-steered entry are first read in the cycle after its select, so
they may be written one cycle after the insert. The macro write may not move,
since it would then meet the row's first read.

Dispatch insert
~~~~~~~~~~~~~~~

The insert path starts at the AGU registers, whose re-steers for the bank set
how many dispatch inserts remain. It ends at the entry flops and at the payload
macro's write pins. The budget to the macro is 1,250 - 40 - 55 - 20 = 1,135 ps
before the late derate, 1,081 ps from clock pin to pin. The path holds the
crossing, one masking gate on the precomputed ranking, the write enables and
the address multiplexer. Without the tag compare of the insert cycle, which
moved one cycle later, it is well under the re-steer path that shares its start
(R10).

Select
~~~~~~

Each bank picks from its age matrix every cycle and clears the picked entry.
The pick is one AND-OR of 32 terms for each entry, about five gates, followed by
the 5-bit encoding of the read address and the wire to the macro. The budget to
the macro's address pins is 1,250 - 40 - 55 - 8 = 1,147 ps before the late
derate, with launch and capture in one bank. The pick is about 300 ps. The
select's longest branch is the re-steer priority, which the re-steer budget
above covers.

Threshold voltage
~~~~~~~~~~~~~~~~~

We use RVT first, LVT for repair, and SLVT only on the four paths above. SLVT
stays at or below 25% of instances, 12,500 cells at 50,000. The wakeup compare
array alone has about 12,000 cells (six 8-bit compares with their valid gating
and the ready logic, about 75 cells for each of 164 loads in the sub-queues,
the buffer and the pipe). If repair moved the whole array to SLVT it would take
the whole allowance (see the design review table, F4). SLVT therefore goes on
the tag distribution buffers and the last gates before the ready flops only.

Resets
------

Each reset port is synchronized into its own domain by ``lis_reset_sync`` and
acts synchronously there, since ASAP7 has no scan flop with an asynchronous
reset. The wrapper has two synchronizer stages and one register that drives
the reset tree, which gives the tree a whole cycle. With ``test_mode`` at 1 the
wrapper passes the port straight through, so the tester owns reset.

A register that has a reset value and sits behind a clock gate needs that
gate's enable forced on while its domain is in reset, or it keeps its old state
(F2). Registers without a reset value, such as the entries' data fields, are
qualified by valid bits that have one.

What each reset does
~~~~~~~~~~~~~~~~~~~~

- A core reset empties the dispatch pipe, the dispatch buffer, the sub-queues,
  the in-flight counts and the pending credits, clears the stride-table and
  base-value valid bits, and resets the registers and counters. Rename and the
  load-store unit are expected to be reset with it, since loads in flight are
  lost. The ring station keeps running and answers a request for the registers
  with an error reply.
- A ring reset clears the station. A request in progress is abandoned without a
  reply, and its write is made once or not at all. Registers and counters keep
  their values, and the core domain carries on.
- While either domain is in reset, its ports take no transfer (see the
  interface's section on resets for the cycles).

Crossing over a reset
~~~~~~~~~~~~~~~~~~~~~

The register crossing is a four-phase request and acknowledge pair. A request
caught by a core reset may already have been carried out, so it must not be
carried out again after the reset (F1).

- The register side keeps its request synchronizer out of reset. A request
  that is still high when the core reset ends is answered with an error and no
  write, so it is neither repeated nor left waiting.
- The station raises a request only after it has seen the acknowledge low, so
  an acknowledge left over from before a ring reset is never taken for a new
  one.
- The station learns of a core reset from the core domain's synchronized
  reset, through a two-flop synchronizer of its own. The minimum length of
  ``core_rst_n`` covers more than one ring period of that level, so the station
  always sees it.

A request that arrives while the station's synchronizer shows the core reset
gets an error reply. The core side leaves reset at edge ``E+3``, and the
station sees it within three ring edges after that. A request that arrives
after that is carried out.

Minimum lengths
~~~~~~~~~~~~~~~

The interface fixes the lengths. Here is what they must cover.

=============== ==================== ==================================================
reset           minimum              what it must cover
=============== ==================== ==================================================
``core_rst_n``  8 ``core_clk`` and   The core side needs one clean sample, then up to 3
                4 ``ring_clk``       edges through the two stages and the tree register,
                cycles               and 1 edge at which every register takes its reset
                                     value. The station needs one clean sample by its
                                     own synchronizer, a little over one ring period of
                                     low, so that it answers with an error while the
                                     core is in reset. The steps after a clean sample
                                     need no more low time.
``ring_rst_n``  4 ``ring_clk`` and   The station needs one clean sample, a little over
                8 ``core_clk``       one ring period. The register side needs up to 3
                cycles               core edges to see the request fall and 1 to lower
                                     the acknowledge and finish or drop the write, so
                                     that the station finds the crossing idle when it
                                     leaves reset.
=============== ==================== ==================================================

The required lengths cover these steps with margin. A core reset of 8 core
cycles and 4 ring cycles gives every synchronizer at least one clean sample at
either clock ratio that the modes use, and the 4 core cycles of the register
side fit within a ring reset of 8.

Both resets may be low together, in any order. The block returns its first
credits in cycle ``E+4``, and rename must count credits from then on.

Register ring
-------------

``lis_ring_node`` runs on ``ring_clk``. Stations are addressed relatively. A
request with station 0 is for this station, and any other request is forwarded
in the next cycle with its station number reduced by one. Replies are forwarded
unchanged. This lets 128 identical blocks share one ring with no strap pin.

A request for this station is passed to ``lis_csr`` over the four-phase
crossing through ``lis_sync``, with address and data held stable from before
the request rises until the acknowledge falls. The reply comes back the same
way, with the read data held stable by the register side.

- Reply time. With ``core_clk`` at 100 MHz or more, from the request's arrival
  the station needs 1 ring cycle to raise its request, up to 3 core cycles to
  synchronize it, 2 core cycles for the access and the acknowledge, up to 3
  ring cycles to synchronize the acknowledge, and 3 ring cycles to take the
  reply, load the output register and send it. That is at most 12 ring cycles,
  within the interface's 16.
- Forwarding has priority. A reply waits in the station for the first cycle in
  which nothing is forwarded. With one request on the ring at a time, nothing
  else is forwarded while a reply waits, so the bound holds.
- Hold. The station holds a request from its arrival until its reply leaves,
  and a second request for the station in that time is dropped without a
  reply. The crossing returns to idle at most 5 ring cycles after the reply
  leaves. The master's next request reaches a station at least ``N + 1`` ring
  cycles after its reply left, on a ring of ``N`` stations, so a request waits
  at most 3 cycles for the crossing on the smallest ring and the 16-cycle bound
  still holds.
- Time-out. A request reaches station ``k`` after ``k + 1`` hops and its reply
  returns to the master after ``N - k`` more, so the round trip is at most
  ``N + 16`` ring cycles and the master's time-out must exceed it.
- Counters are read as a snapshot. A SNAPSHOT write copies every counter in one
  core cycle, so all counters read after it belong to that cycle.

Scan and test mode
------------------

- Eight chains. Chains 0 to 6 are on ``core_clk`` and chain 7 on ``ring_clk``,
  so no chain crosses between domains and none needs a lockup latch.
- The chains are stitched by location after a first global placement. The
  core flops are cut into seven horizontal bands of equal count, and each chain
  runs west along the lower half of its band and back east along the upper
  half, so both of its ends lie near the scan pins. The frozen netlist has
  11,323 core flops (1,615 to 1,618 a chain) and 102 in the station.
- No chain ends on a synchronizer's first stage. The synchronizer wrappers name
  that register ``first_stage``, and the stitcher and the floorplan check take
  every register of that name, and every flop whose D lies one gate behind an
  asynchronous reset port or the other clock, as a first stage.
- The scan pins sit on the east edge. Chain 7's ends run across the block to
  the ring column in the west, which the 10 ns shift clock allows.
- The test enable of every clock gate is ``scan_en``, so every gated clock runs
  during shift. The macros' clocks then run too, and their contents are
  unknown after test, which a core reset makes harmless since every entry and
  valid bit is cleared.
- ``test_mode`` bypasses the reset synchronizers. It has no other function.

Protocol models
---------------

The credit link and the re-steer and replay rules are a main job of the block,
so they are checked in two Murphi models, run by ``make model``, before their
RTL is written.

- ``messages`` holds dispatch, credit, issue, AGU result and re-steer as
  messages, and a message that a state does not expect is an error. It checks
  credit conservation and that every load issues once for each AGU result it
  needs.
- ``pipeline`` follows the pipelines above cycle by cycle, with the reserve
  rule, the dispatch buffer and only the stalls and bypasses given here. It
  models one target bank of a few entries fed by dispatch and by three source
  pipes, one for each other bank. In a model of two banks at most one re-steer
  reaches a bank in a cycle, and it always issues directly, so no re-steer
  would ever be inserted and the reserve rule would go unexercised.
  The sources' own queues and the predictor are left out, and a source may
  issue or re-steer at will. It checks payload, per-bank order, no lost or
  doubled re-steer, and freedom from deadlock. With the reserve rule removed it
  must give a counterexample.
- Its cases include a bank full of loads that wait on a re-steered one, three
  re-steers into one bank in a cycle at the reserve limit, and eight inserts in
  one cycle.

The runs are recorded with the models, which are cut down to a few entries a
bank, a few loads in a run and a load pipe of 1 cycle. At these sizes ``make
model`` finds no error, and each copy in ``make model-faults`` that breaks one
rule gives its counterexample. Writing and running the models fixed these
rules:

- A non-replay issue goes ahead only while every other bank ``c`` has
  ``F[c] >= N[c] + 3`` on the registered counts, where the 3 covers the other
  banks' selects of the same cycle. Without the reserve, a re-steer finds its
  bank full and is dropped.
- Dispatch leaves every bank at least 3 free entries above its reserve, the 3
  of the issue rule. With 0 or 2, two banks fill with dispatched loads until
  neither may select, which is the deadlock of R2.
- Re-steer inserts and replays check nothing.
- Without the pending-credit counter, due credits beyond one return are lost
  (R3).
- A load in its insert cycle must compare that cycle's tags one cycle later.
  Without that compare a broadcast in the insert cycle is missed and the load
  never becomes ready.
- The inserts of a cycle rank buffered loads ahead of loads from the dispatch
  pipe, or a load enters its bank ahead of an older one (R4).
- Eight inserts in one cycle do occur. In a planned run at depth 5 with a pool
  of 11, two loads for each bank wait in the buffer while three earlier loads
  are in flight, and all eight enter in the cycle after the last of those
  results is taken.

Two points stay open. Runs with an issue margin of 2, or with dispatch leaving 3
free entries above zero instead of above the reserve, stopped unfinished
without a counterexample. They show neither that the rules above are needed
nor that the weaker ones are safe. The free runs never reach eight inserts in
one cycle, because their pool and load count are too small.

Floorplan
---------

Outline
~~~~~~~

The outline is a 4:1 rectangle at 50% utilization of cells and macros, and it
is fixed at RTL freeze. Signals route on M2 to M7 and clocks on M4 to M7,
since M1 holds the cells' pins and rails, and M8 and M9 carry power.

============================== ================= =======================
item                           area (um2)        source
============================== ================= =======================
8 x 8.36 x 33.6 um             2,247.2           macro LEF
8 x 6.08 x 16.8 um             817.2             macro LEF
macros                         3,064.3
standard cells                 9,593             synthesis at depth 24
cells and macros               12,657
core at 50%                    about 25,300
============================== ================= =======================

The die is the 4:1 outline that froze at RTL freeze, and the core sits 1.08 um
(four rows) inside it on every side for the pins. For a core area ``A`` and that
margin ``m``, the die height ``h`` solves ``(4h - 2m)(h - 2m) = A``. The frozen
netlist gave a die of 323.62 x 81.00 um around a core of 321.46 x 78.84 um
(5,953 sites of 0.054 um and 292 rows of 0.27 um). The floorplan script takes
these numbers as they are and reports the starting utilization of the netlist
that it places, 49.9% for the current one.

============================= ========== ========== ========== ==========
cell area (um2)               6,000      7,400      9,000      10,000
die (um)                      275 x 69   295 x 74   316 x 79   329 x 82
============================= ========== ========== ========== ==========

Utilization counts the macros by their LEF footprint. The macros' Liberty
areas are smaller (82.4 against 102.1 um2 for the 32x46, 275.2 against 280.9
um2 for the 128x64), so the area that synthesis reports understates the macros
by 204 um2, about 1% of the core (F6). The floorplan script therefore takes
every area from the LEF.

Columns
~~~~~~~

The banks are placed in a row along the long axis, banks 0 and 1 west of the
middle and banks 2 and 3 east of it, and the front end sits in the middle,
because dispatch, steering and training talk to every bank.

================ ============= ===========================================
column           width (um)    content
================ ============= ===========================================
west             about 12      ring station, CSR registers and counters
bank 0, 1        about 37 each entries, age matrix, select, two payload
                               macros at the south edge, issue and AGU
                               registers under their pins
middle           about 131     eight stride-table macros with their read
                               channels along the north edge, and predict,
                               dispatch buffer, steer, train and reserve
                               below them
bank 2, 3        about 37 each as banks 0 and 1
================ ============= ===========================================

The widths are estimates. The floorplan script gives each bank a column as wide
as its share of cells and macros, and the front end the rest. The middle column
is set by the stride table, four replicas of 2 x 8.36 um of macros and a 16 um
channel each, 130.9 um in all. For a core width ``W`` and a middle column of
width ``M``, the distance from bank 0's centre to bank 3's is
``0.75 (W - 12) + M / 4``, about 244 um at ``W`` = 293 and ``M`` = 131. From
bank 0's AGU registers to the far corner of bank 3's entries it is about
330 um.

Macros
~~~~~~

Macro pins lie on one edge, on M4, which is the west edge in the LEF's own
orientation. We use R0 (pins west) and MY (pins east) only, since a rotated
macro would put its horizontal M4 pins on an edge that M4 cannot reach. The
macros block M1 to M4, so wires cross them on M5 to M7.

- Stride table. Eight macros in a row along the north edge of the middle
  column, as four pairs. The two macros of a replica face each other, the west
  one MY and the east one R0, across a 16 um channel that holds the replica's
  read logic. The channel is wide enough for its rows to get well taps, and the
  backs of neighbouring replicas touch, so no short row is left between them.
  The cells that read a replica's two macros are held in its channel by an
  inclusive placement region, since the placer otherwise drew one replica's read
  multiplexer into the next channel, behind the backs of its macros. The
  placer closes such a region to every other cell, so the macros' clock gates
  stay outside the channel, away from the clock pins.
- Payload. In each bank, the two macros sit at the south edge, the west one MY
  and the east one R0, facing the bank's issue register and AGU registers
  between them.
- Wires leave the macro pins on M5 and M7, over the macros where they need
  to. The buses that cross the middle column run on M6.

Pins
~~~~

=========== ============= ====================================== ======
edge        layers        ports                                  pins
=========== ============= ====================================== ======
north       M5, M7        ``dsp_`` (364) in the middle half,     423
                          ``wku_`` (54), ``crd_`` (3),
                          ``core_clk`` and ``core_rst_n`` in the
                          middle
south       M5, M7        ``iss_`` (86) and ``agu_`` (96) of     728
                          each bank under that bank
west        M4, M6        ``ring_in_`` (50), ``ring_out_`` (50), 102
                          ``ring_clk``, ``ring_rst_n``
east        M4, M6        ``scan_en``, ``test_mode``,            18
                          ``scan_in`` (8), ``scan_out`` (8)
=========== ============= ====================================== ======

The widths are the interface's, so the counts differ from the design review's
rough figures of about 460 north and 160 for each bank south. On the north edge
423 pins over the middle 145 um on two layers are 0.69 um apart on each layer,
14 tracks of M5. On the south edge 182 pins over a bank's 37 um are 0.41 um
apart on each layer, 8 tracks of M5. The west edge has 1.4 um a pin. Pin
density limits none of them.

Power grid
~~~~~~~~~~

- Rails on M1 and M2 along the rows.
- M5 straps at a 5.4 um pitch, fed from the rails, which also take the macros'
  M4 supply straps. Via stacks lead from M5 to the M8 mesh, so M6 and M7 carry
  only the stacks' landing pads and stay free for signals.
- A mesh on M8 (horizontal) and M9 (vertical). The M9 straps are the block's
  supply pins.
- IR analysis adds 3 mW to each 128x64 macro and 1.5 mW to each 32x46 macro,
  36 mW in all, on top of the clock-pin energy that the Liberty charges.
- The limit is 3% on each of VDD and VSS, 21 mV at the typical corner's 0.7 V.
- The densest load is the stride table, eight macros drawing 24 mW plus their
  clock pins in about 131 x 34 um along the north edge. The mesh pitch is set
  for that part of the block and held over the whole of it.

Clock tree
~~~~~~~~~~

- ``core_clk`` enters at the middle of the north edge. A trunk runs along the
  long axis with a tap for each bank column, and each column has its own tree.
  The taps are BUFx12f cells on the core's middle row, one at the centre of
  each bank column and one in each half of the front end, six in all. The
  front end is split because its 3,470 registers under one tap arrived over a
  spread of 60 ps. The register ring shares bank 0's tap.
- Every sink of the clock pin's net is moved to the tap of its column. The taps
  are then fixed, and the tree builder buffers the trunk from the pin to them
  and builds and balances each column below its tap, gated branches included.
  Each clock gate is first moved to the middle of the registers that it drives.
- The builder hangs the front-end east tap straight off the root, since that
  column is the deepest (2,779 registers and most of the gated branches), and
  takes the other taps through more buffers. A trunk balanced by hand, with
  every tap two equal levels below the root, made every other column as deep
  and the routed tree 54 ps longer (run 043).
- The macros' clock pins hang on the register tree behind their own clock
  gates.
- Clock gates serve the data fields of each entry, which are written only on an
  insert, the age matrices, the base-value table and the counters.
- The registers on port paths are balanced against their mean clock arrival,
  since the port budgets count from it. For ``wku_`` these are the ready flops
  of every entry, the buffer and the pipe, spread over the whole row of banks,
  so the trunk must reach the four bank columns with matched latency.
- ``ring_clk`` enters on the west edge and has a small tree in the west column.
- Clock-pin slew stays at or below 60 ps at the typical corner, the sign-off's
  bar for ASAP7.
- The insertion delay comes from the clock tree run, and the estimates above
  assume about 200 ps. The routed tree has a mean latency of 345 ps at SS,
  240 ps at TT and 182 ps at FF (run 029), and the port budgets count from it.

Kit update and ECO
------------------

The update arrives after sign-off. It bans the nine-input AO, AOI, OA and OAI
cells in every Vt (AO333, AOI333, OA333 and OAI333) and the SLVT FA, HA and MAJ
cells (FAx1, HAxp5, MAJIxp5, MAJx2 and MAJx3). It raises wire capacitance by
10% on M1 to M3 and by 8% on M4 to M7. A script applies it at build time to the
cell lists, the pre-route layer RC and the extraction rules.

The ECO runs on the frozen database under its own sign-off configuration
``lis_eco`` with the same limits, and must meet three conditions.

- No banned instance remains.
- Outline, macros and pins are unchanged.
- At most 10% of standard-cell instances are added, removed or resized, 5,000
  at 50,000.

Replacing a nine-input cell costs about three changes and an SLVT adder or
majority cell one. Every synthesis and every layout counts both classes, and
the estimate ``3 x nine-input + SLVT arithmetic`` must stay under 5% of
instances at RTL freeze, 2,500 at 50,000 (R11). The other half of the budget is
kept for the capacitance repair on the tag nets and the re-steer wires, where
the update lands. The frozen design is built with the kit's cell list as it
stood before the update, so the estimate is measured on the netlist that the
ECO will change. If it approached the limit, the logic that maps to these cells
would be restructured in the RTL. A don't-use list that names them is no fix,
since it builds the update into the frozen design.

ECO result
~~~~~~~~~~

Synthesis of the RTL with the floor of 21 chose no banned cell, and layout
repair added SLVT arithmetic cells, 24 in the routed netlist (20 FAx1 and 4
MAJx2). On the updated kit the frozen layout's setup at SS falls from +45.2
to +4.2 ps in the flow's timing. The ECO swaps each SLVT adder cell to its LVT
twin, holds the size of every other start cell so that none moves, repairs
slew with buffers and setup by Vt, and after routing sizes up any buffer of
its own that drives a pin over the slew limit. On the frozen database it
replaced all 24 banned cells with 53 changes (22 cells added, 31 resized)
against the budget of 8,963 (10% of 89,634), and the flow read +27.9 ps of
setup at SS (run 063). Sign-off then read +36.4 ps of setup at SS and +11.2 ps of hold at FF on the
updated kit.

A replacement of a nine-input cell takes three changes, or four for an
inverting one (AOI333, OAI333), since its seven-input twin exists only in the
sizes that the flow bars and an inverter follows it. An SLVT adder cell becomes
its LVT twin, one change.

Speed grade at 900 MHz
----------------------

The faster bins of the server processor take a 900 MHz grade of the block,
level ``lis_900``. It is a new build of the release 1.0 RTL on the updated kit
(its cell list without the banned cells, its layer RC and its extraction
rules) and drops into the slot of ``lis``: the same die of 323.62 x 81.00 um,
the same 16 macros at the same places, and every pin at the same place on the
same layer. Function, pipelines and latencies in cycles are those of release
1.0, so the testbench and the reference model are the same files. The
releases ``lis`` and ``lis_eco`` keep building and signing off as released.

=========================== ========================== =========================
item                        release 1.0 (``lis``)      ``lis_900``
=========================== ========================== =========================
``core_clk`` in ``func``    1.25 ns                    1.111 ns
``ring_clk``, scan shift    10 ns                      10 ns
uncertainty, OCV            40 ps setup, 8 ps hold, 5% as release 1.0
kit                         before the update          updated
SLVT                        at most 25% of instances   at most 25% of instances
static IR drop              3% a rail                  3% a rail
macro power for IR          3 and 1.5 mW               3.375 and 1.6875 mW
dispatch to issue           6 cycles, 4.8 ns           6 cycles, 6.67 ns
AGU result to issue         3 cycles, 2.4 ns           3 cycles, 3.33 ns
=========================== ========================== =========================

The macro power for IR analysis scales with the clock, 900/800 of the release
1.0 figures. The constraints take the grade from ``LIS_GRADE``, so one SDC
serves both, and the flow takes the kit from ``FLOW_KIT``.

Port budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The neighbours run at the same grade, so each core-clock budget keeps its share
of the period. The constraints round each budget up to 0.1 ps.

========= ====== ================= ============= ============================
ports     dir    share of period   at 1.111 ns   left inside the block
========= ====== ================= ============= ============================
``dsp_``  in     arrives at 48%    533.3 ps      537.7 ps to the input flops
``wku_``  in     arrives at 40%    444.4 ps      626.6 ps to the ready flops
``agu_``  in     arrives at 35.2%  391.1 ps      679.9 ps to the AGU flops
``crd_``  out    output delay 56%  622.2 ps      448.8 ps from clock to pin
``iss_``  out    output delay 56%  622.2 ps      448.8 ps from clock to pin
ring      in/out 4.5 ns, 5.5 ns    unchanged     unchanged
========= ====== ================= ============= ============================

The figures left inside take off the 40 ps of setup uncertainty. Other ports
of the core clock (scan and test) take 533.3 ps in and 622.2 ps out.

Where the 139 ps come from
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade takes 139 ps from every register path. Port paths lose less, since
their budgets shrink with the period: 83.4 ps on ``wku_``, 90.1 ps on ``agu_``,
72.2 ps on ``dsp_`` and 61.1 ps on the outputs. The table starts from the
sign-off of the ECO, which is the release 1.0 layout on the updated kit at
800 MHz (run 047), with the worst path of each class.

=================================== ======== ======= ============ ==============================
class                               slack at lost    slack at     source of the gain
                                    800 MHz          900 MHz as
                                                     it stands
=================================== ======== ======= ============ ==============================
bank 0's free count to bank 3       +38.4    139     -100.6       synthesis at 1.111 ns, Vt,
                                                                  buffering across the die
front-end clock-gate enables        +42.6    139     -96.4        Vt and sizing on the enable
                                                                  logic, gate placement
stride-table read to the dispatch   +43.2    139     -95.8        synthesis at 1.111 ns, Vt
counters
wakeup tags to the ready flops      +47.3    83.4    -36.1        tag buffers and the last
                                                                  gates in SLVT
dispatch buffer into the banks      +61.2    139     -77.8        synthesis, Vt
re-steer to training                +72.3    139     -66.7        synthesis, Vt
AGU results in                      +110.1   90.1    +20.0        none needed
re-steer and pick                   +131.0   139     -8.0         Vt
ring and counters                   +145.7   139     +6.7         none needed
=================================== ======== ======= ============ ==============================

Release 1.0 was synthesized for 1.25 ns with RVT first, and its routed netlist
is about 86% RVT and 6% SLVT, against a cap of 25%. The gain therefore comes
first from synthesis at the grade's period and from threshold voltage. At SS a
NAND2x1 in LVT is 19% faster than in RVT and in SLVT 31% faster (the kit's
tables at a middle load and slew), so a path whose gates take 500 ps gains
about 100 ps in LVT and 150 ps in SLVT, with no change to the logic or the
floorplan. The front end spans 163 um between the bank columns, so wire is a
small share of its register paths (the stride-table read, the clock-gate
enables and the dispatch buffer), and placement and sizing only have to hold
what Vt gives. The two classes that cross the die (bank 0's free count to
bank 3, about 280 um, and the re-steer and pick) carry 100 to 160 ps of wire,
which upper-layer buffering keeps from growing. The wakeup tags lose the
least, and their tag buffers and last gates are the planned place for SLVT
(see Threshold voltage).

Grade result
~~~~~~~~~~~~

Synthesis at 1.111 ns on the updated kit gives 65,520 cells with no banned
cell. The grade's layout takes the tree and routing settings of its base
(*Clock tree and routing of the grade* below), and routes with no overflow
and no router marker. Sign-off reads +51.3 ps of setup at SS and +15.9 ps of
hold at FF (run 063). The routed netlist is 16.1% SLVT. The port registers'
spread about their mean clock arrival is the tightest item, 49.3 ps at SS
against 5% of the period (55.55 ps).

Release 1.2: spare cells and BASE_OFF
-------------------------------------

Release 1.2 adds one control bit to the 900 MHz grade, BASE_OFF, and puts it
in on the metal and via masks alone. For that the grade is rebuilt once with
spare cells, and the change is an ECO on that database. Two levels are added,
and the earlier ones build and sign off as released.

==================== ==========================================================
level                content
==================== ==========================================================
``lis_900``          release 1.1, rebuilt unchanged
``lis_900_spares``   the grade's RTL, kit, die, pins and macros, with groups of
                     spare cells placed over the core
``lis_900_eco``      the metal-only ECO on the routed database of
                     ``lis_900_spares``, which adds BASE_OFF
==================== ==========================================================

We keep ``lis_900`` as it is, since placing spares in its own flow would
change the database that release 1.1 signed off (R15). The patched RTL, model
and testbench exist only as patches under ``eco/``, which make applies to
copies.

BASE_OFF
~~~~~~~~

CTRL bit 2, BASE_OFF, skips rule 3 of the bank choice (the base-value table)
while it is 1, so a load without a confident stride hit goes to bank ``s``.
Its reset value is 0, so software that writes 0x3 keeps release 1.1's
steering. The interface gives the rule, the levels in which the bit exists
and the bound on when a write acts.

Both bits of one CTRL write must act from the same dispatch cycle. CTRL sits
at the west edge and the predictor in the front end, so STEER_EN reaches the
bank choice in dispatch cycle 2 through the predictor's copy register
(``steer_enable_q``). When the register side writes CTRL at the end of its
access cycle ``w``, the copy takes the value at the end of ``w+1``, and
STEER_EN acts on loads on ``dsp_`` from cycle ``w`` on. BASE_OFF gates the D
side of each slot's registered base-valid bit (``base_valid_q[s]``), which is
written at the end of dispatch cycle 1. That register then acts as BASE_OFF's
copy, and BASE_OFF also acts on loads from cycle ``w`` on. The wire of about
150 um from the CTRL register to the predictor keeps most of a cycle.

A BASE_OFF register read at the rule-3 select would act one cycle earlier,
on the loads of cycle ``w-1``. With CTRL at 0x7, a write of 0x1 would then give
those loads STEER_EN at 1 and BASE_OFF at 0. A load among them with a valid
base entry and no stride hit would go to its base-value bank, which neither
value allows (R13).

The change is one register with reset and write enable beside the other CTRL
bits, its read-back at bit 2, the wire to the front end and one gate on each
of the four base-valid bits. Training, the stride table and the sub-queues are
untouched.

Spare cells
~~~~~~~~~~~

A metal-only ECO can use only cells that are already placed, so the base must
hold enough unused cells, of the right kinds and near enough, for the changes
that a block like this meets late. We size the groups from three such
changes.

====================================== ===================================== ============
change                                 cells                                 groups
====================================== ===================================== ============
a control bit such as BASE_OFF         one register with reset and write     two or three
                                       enable, about four gates at its use,
                                       a read-back term, and buffers on
                                       about 150 um from the CSR at the west
                                       edge to the predictor in the front
                                       end, 10 to 20 cells
a few gates on a steering or pick path 2 to 6 gates and a buffer             one
inside one bank column
a counter's enable                     one or two gates                      one
====================================== ===================================== ============

A group must therefore hold two registers, two-input gates and a few complex
ones for a write enable or a select, and buffers of two strengths. Each group
has 19 spares and one tie cell.

=========================== ======= ==================================================
cell                        count   use
=========================== ======= ==================================================
SDFHx1, RVT                 2       a new register, a scan flop like the design's own
NAND2x1, NOR2x1             2, 2    gates at a register's use
AND2x2, OR2x2               1, 1    enables and masks
AOI22x1, OAI22x1, AO22x1    1, 1, 1 write enable, select, read-back term
XOR2x1                      1       a compare or a toggle
INVx1, INVx3                2, 1    polarity
BUFx2, BUFx4                2, 2    a long wire, such as the run from the CSR
TIELOx1, RVT                1       ties every spare input low, the flops' D included
=========================== ======= ==================================================

The logic spares are LVT. A spare cannot be swapped to another threshold
voltage once the base layers are frozen, so it is placed at the faster one
that does not count against the SLVT cap.

Groups are placed after the first global placement, where the logic has
settled, on a grid of tiles 16 by 3 over the core of 321.46 x 78.84 um, each
about 20.1 um wide and 26.3 um high. A tile whose standard-cell area is under
a quarter of the mean tile's gets no group, since macros fill it. A tile over
1.5 times the mean gets two, one at the middle of each half of its logic, and
every other tile gets one at the middle of its logic. The CSR and the ring
node get a group of their own at the middle of their registers, since a
control bit starts there. With a group near the middle of each tile, no point
of logic lies further from one than about half a tile's diagonal, 16.5 um. The
grid covers every region where a change can land: the bank columns, the front
end between the stride-table macros and the banks, the dispatch side at the
north edge, the CSR and ring node at the west edge, and the AGU and issue side
at the south edge. We planned about 48 groups from the tile count, and the base
has 55.

============================ ============= ===============================
figure                       plan          ``lis_900_spares`` (run 060)
============================ ============= ===============================
spare groups                 about 48      55
spare cells                  about 910     1,045, and 55 tie cells
share of the routed cells    about 1%      1.1% of 93,182
============================ ============= ===============================

- Spares are dont_touch, so no repair step sizes, moves or removes them.
- The spare flops are clocked by ``core_clk`` under the clock tree, like every
  other flop, so that one can become a register without a new clock net. They
  are stitched into the seven core scan chains by location, which adds 112
  flops, 16 to each chain.
- The spare flops are kept off the leaf nets of the port registers, since a
  spare's clock pin on such a leaf would move their arrival. Those registers
  must stay within 5% of the period (55.55 ps) of their mean clock arrival
  (R14). The base sets that spread with a margin, at its cause in the tree,
  since the ECO cannot rebuild the tree.

Clock tree and routing of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels of the grade, ``lis_900`` and its base ``lis_900_spares``, build
their tree and route in the same way, which differs from release 1.0's in
three settings.

- A clock gate whose registers lie in more than one tree column is copied
  into each of those columns, at the middle of that column's registers, so
  that no gated branch crosses a column (about 110 copies). A copy is an
  integrated clock gate with the same enable, so the logic is unchanged. One
  gate for the AGU result registers of bank 2 had spread over 110 um of the
  front end, and its branch set the port registers' spread.
- A gate whose registers all lie in one placement group, such as a dispatch
  slot's input registers in their stride-table channel, joins that group
  with every buffer below it, and each buffer stands at the middle of its
  loads. Legalized outside, the branch ran out of the channel and back.
- Hold is repaired ahead of setup on global routes. The setup repair then
  stands, where it would otherwise be taken back for the hold slack that it
  costs at FF.

The port registers then lie within 51.7 ps of the mean arrival at SS in the
grade and 38.5 ps in the base in the flow's timing (run 060), and within 49.3
ps and 37.3 ps at sign-off (run 063), against the limit of 55.55 ps.

ECO on metal
~~~~~~~~~~~~

The ECO applies the patches under ``eco/`` to copies of the RTL, model and
testbench and synthesizes the patched RTL with the grade's settings. The
patched synthesis is laid out afresh by its tools, so only a fifth of its
gates match the base's by structure. The changed logic is therefore found by
matching nets of the two syntheses and of the base's routed netlist by
structure and by value over random patterns, from the ports, the registers by
name and the macro pins. That gives one new register (``u_csr.base_off``) and
five changed loads (``base_valid_q[0..3]`` and ``reply_data[2]``), 23 cells of
the patched synthesis. They are mapped again onto the spare types alone, and
each gate takes the free spare of its type nearest to the pins that it joins.
Only the touched nets are routed, on M2 to M5, while every other net is held
as special wiring, since an incremental route moves neighbouring wires and
clock trunks otherwise. A spare that the router could not reach is listed
with its reason and not taken.

The layout is extracted with the updated kit's rules and signed off as
``lis_900_eco``, and its netlist is proved equal to the patched RTL's
synthesis. The sign-off's ``frozen`` table keeps the base layers, ports,
pins, pin order and outline, so no cell is sized, moved or swapped, and
timing is met with spare buffers and wiring alone (R17). On the base of run
060 the change takes 52 spares, 18 of them buffers on long wires, and
reroutes 115 nets, within a bound of 150 (run 062).

Implementation figures
----------------------

These figures come from the implementation. Each names the run that gave it
(the run table of the repository).

================== ================= ==========================================
figure             value             run
================== ================= ==========================================
``QUEUE_DEPTH``    24                synthesis trials at 24, 27 and 32
standard cells     65,602            synthesis of the frozen RTL at depth 24,
                                     kit cell list before the update (run 038)
cell area          9,593 um2         the same synthesis
flip-flops         11,425            the same synthesis
standard cells,    65,973            synthesis of the RTL with the floor of
floor of 21                          21, the same cell list (run 058)
outline            die 323.62 x      fixed at RTL freeze
                   81.00 um, core
                   321.46 x 78.84 um
``R``              21                the RTL's dispatch floor
scan chains        7 of 1,615 to     placement ``place-depth24``
                   1,618 flops, 1 of
                   102
routed cells       89,634            release 1.0's layout (run 059)
setup, hold        +56.1 ps SS,      sign-off of that layout (runs 059 and
                   +11.6 ps FF       063)
``lis_900`` cells  65,520            synthesis at 1.111 ns, updated kit
                                     (run 060)
``lis_900`` routed 90,343, 16.1%     the grade's layout (run 060)
cells, SLVT        SLVT
``lis_900`` setup, +51.3 ps SS,      sign-off of that layout (run 063)
hold               +15.9 ps FF
================== ================= ==========================================

RTL freeze
----------

The RTL is frozen at commit c539896. At that commit synthesis gave 65,787
standard cells and 11,425 flip-flops at depth 24, and the floorplan at 50%
utilization of cells and macros gave a die of 323.62 x 81.00 um (26,213 um2)
around a core of 321.46 x 78.84 um (25,344 um2). This outline is fixed from
here on. With the kit's cell list as it stood before the update, the same RTL
synthesizes to 65,602 cells with two SLVT majority cells and no nine-input
cell, so the estimated ECO changes are 2, against the limit of 5% of instances
(run 038). A later RTL change needs a reason from a report, a review or a
failing test, and is recorded in the run records.

One such change followed. The reserve's dispatch floor is 21 since commit
ddeb430, because the workload's runs after a hold of a load pipe and after a
shared wait fell to 3.43 loads a cycle with a floor of 18 (run 057). The
outline, macros and pins stay as fixed here. Synthesis of the changed RTL
gives 65,973 standard cells on the kit's cell list before the update, with
no nine-input and no SLVT adder cell.
