Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it and recomputing its budgets. Rows
R1 to R12 are those findings, each with the case that fails, and the
*Load issue scheduler specification* carries every fix. Rows F1 to F7 are
faults found while the specification was written. Rows R13 to R17 come from
the same kind of review of release 1.2, the grade's base with spare cells and
the BASE_OFF change, and have a table of their own. The last table records
cases that were open and are now decided in *Interface of the load issue
scheduler*.

The review found sound the 6-cycle dispatch-to-issue and 3-cycle replay
latencies, the 5-cycle credit loop against 24 credits, the limit of three
re-steers into one bank a cycle, the wakeup budget, and the area and pin counts
at 50% utilization.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - Entry ``e`` kept its payload in macro ``e mod 2``. With only even
       entries free, three re-steers into one bank put two writes on one
       write port, and one re-steer is lost.
     - serious
     - Entry ``e`` owns row ``e`` of both macros and a bit names the macro
       that holds its payload, so any two free entries take two inserts.
       Depth at most 32.
     - ``make model`` (pipeline), ``+test=resteer`` with free entries of one
       macro only
     - ``make model`` passes, and its copy without the reserve drops a re-steer; ``+test=resteer`` passes
   * - R2
     - A bank that reserves for every load in flight, its own included, stops
       the direct re-steer, fills up, and then no bank may issue. The result
       is a deadlock, or a lost load with a third re-steer.
     - serious
     - Replays always issue. A bank reserves only for other banks' non-replay
       loads, with this cycle's retirements counted. Dispatch keeps a floor
       of ``R`` = 21 free entries in each bank.
     - ``make model`` (pipeline, deadlock and lost re-steer),
       ``+test=reserve``
     - ``make model`` passes, its copies with the floor at 0 or 2 deadlock; ``+test=reserve`` passes
   * - R3
     - Two buffered loads and three new ones enter in one cycle, five credits
       fall due and ``crd_count`` carries four, so a credit leaks each time
       until rename stops.
     - serious
     - A pending-credit counter returns due credits at up to four a cycle.
     - ``make model`` (messages, credit conservation), the testbench's
       credit assertion in every run (``+test=workload``, ``+test=random``)
     - ``make model`` passes, its copy without the pending counter loses credits; the assertion holds in all 12 runs
   * - R4
     - Buffered load b1 (older group, slot 1) and new load c0 (slot 0) enter
       one bank together. Ranked by slot, c0 is marked older and issues
       first.
     - moderate
     - The inserts of a cycle are ranked by dispatch age, buffered loads
       first.
     - ``+test=order``
     - passes; ``make model-faults`` shows the slot-order copy failing
   * - R5
     - The first instance of a PC misses, its training context has no tag,
       and no entry is ever allocated, so the stride predictor never
       predicts.
     - moderate
     - The issue word carries the stride-table tag.
     - ``+test=predict``
     - passes
   * - R6
     - At depth 24 with ``L`` = 3, reserving for every load in flight needs
       about 24 free entries, and throughput falls to about 3.3 loads a
       cycle.
     - moderate
     - The reserve of R2. ``L`` is fixed at 3, which gives ``R`` = 21 and a
       least depth of 23.
     - ``+test=workload`` at the chosen depth and ``L`` = 3, from a clean
       start, after a hold of one load pipe and after a shared wait
     - 4.00 loads a cycle at depth 24 in all three (run 057)
   * - R7
     - The stride-table rows are unknown after reset, so the first hit, every
       insert enable and every ``iss_`` valid go unknown in four-state
       simulation.
     - moderate
     - The 256 valid bits sit in flops with reset, one vector for all
       replicas.
     - four-state reset simulation, ``+test=reset_core``
     - ``make reset-x`` passes on the RTL and both netlists, and fails on a copy without the valid reset
   * - R8
     - The block returns credits from ``E+3`` and rename leaves reset at
       ``E+4``, so rename keeps 20 or 16 credits and the rate stays under 3.5
       until the next reset.
     - moderate
     - The block returns the pool in cycles ``E+4`` to ``E+9``, and rename
       must count credits by ``E+4``.
     - ``+test=reset_core`` with rename leaving reset at ``E+4``, the credit
       assertion
     - passes
   * - R9
     - ``scan_en`` held by case analysis in both modes leaves the scan-enable
       net and the functional side of the shift paths untimed.
     - moderate
     - In ``shift`` only ``test_mode`` is held, and ``scan_en`` is a timed
       input on ``core_clk`` at 10 ns.
     - sign-off timing in mode ``shift``
     - whole sign-off: shift setup +3,279 ps, hold +16.1 ps at FF, sdc and constrained pass
   * - R10
     - Dispatch insert waited on the far bank's re-steer compare, crossed the
       die again and ran the insert-cycle tag compare, about 1,450 ps at SS
       against 1,250. The re-steer wire was taken as 200 um.
     - moderate
     - Insert arbitration sits in each bank, and an inserted load compares
       the tags of its insert cycle one cycle later. Distances corrected to
       230 to 300 um.
     - placed timing at SS after the first floorplan, ``+test=latency`` with
       a broadcast in the insert cycle
     - placed setup +73.5 ps (wakeup paths worst); ``+test=latency`` passes
   * - R11
     - About 1,700 nine-input cells at three changes each use the whole 10%
       ECO budget before any repair for the added capacitance.
     - moderate
     - Both banned classes are counted at every synthesis and layout, and the
       estimated changes stay under 5% of instances at RTL freeze.
     - banned-cell script in CI's flow run and at freeze; the ECO's sign-off
     - 2 banned cells after synthesis and 35 after layout (estimate 35
       changes); the ECO changed 38 cells, 0.04% (run 044)
   * - R12
     - Each macro charges 1.345 pJ a clock edge on two clocks, so the IR run
       sees about 105 mW of macro power instead of 36.
     - minor
     - Each macro clock pin has its own clock gate, and the IR figure is
       stated as conservative by the clock-pin energy.
     - sign-off power and IR figures, with the macro share
     - 80.2 mW, of it 64.4 mW in the macros; IR drop 0.91% (estimate on typical macro views, run 044)
   * - F1
     - A ring write reaches the register side, the core is reset before the
       station drops its request, and after release the register side takes
       the request again and writes twice. A station that watches the core's
       synchronized reset also sees a reset of 4 ring cycles shortened by up
       to a core cycle.
     - serious
     - A request still high when the core reset ends is answered with an
       error and no write. The station raises a request only after it has
       seen the acknowledge low. The minimum length of ``core_rst_n`` covers
       more than a ring period of the synchronized reset.
     - ``+test=reset_core`` and ``+test=reset_ring``, with the reset in each
       cycle of a ring transfer, alone and together
     - passes
   * - F2
     - A register with a reset value behind a closed clock gate misses the
       synchronous reset and keeps its old state.
     - serious
     - The enable of every gate in front of such registers is forced on while
       its domain is in reset. Data fields without a reset are qualified by
       valid bits that have one.
     - four-state reset simulation, ``+test=reset_core`` from a random start
       state
     - ``make reset-x`` passes; reset runs pass
   * - F3
     - The payload write clock gate is enabled by the insert decision, which
       waits on the re-steer crossing, so the gate's enable check ends the
       insert path earlier than the macro's pins. An idle read address could
       also meet a row being written.
     - moderate
     - A read is made only with a picked valid entry, from the age pick and
       not from the re-steer. If placed timing fails the write gate's check,
       its enable becomes a registered superset and the write enable pin
       keeps the exact decision.
     - sign-off timing (gating checks); the rule that only entries free at
       the start of a cycle are written, so no row is read and written at
       one edge
     - whole sign-off slack passes, gating checks included
   * - F4
     - Repair that moves the whole wakeup compare array, about 12,000 cells,
       to SLVT takes the whole allowance of 25% of instances.
     - moderate
     - SLVT goes only on the tag distribution buffers and the last gates
       before the ready flops.
     - SLVT count at every layout, sign-off
     - SLVT 2.8% of instances after routing
   * - F5
     - With the columns planned, the far entries of bank 3 lie about 330 um
       from bank 0's AGU registers, beyond the plan's 300 um.
     - minor
     - None needed. The extra wire costs about 15 ps against a slack of about
       240 ps, and two repairs are held ready (compare at the input, late
       write of the flop fields).
     - placed timing at SS
     - routed setup +48.1 ps at SS in the whole sign-off
   * - F6
     - Synthesis reports the macros by their Liberty area, 204 um2 below
       their LEF footprint, so an outline sized from that report runs about
       1% above 50% utilization.
     - minor
     - The floorplan script sizes the outline from the macros' LEF.
     - CI's floorplan check (utilization)
     - the floorplan check passes on utilization
   * - F7
     - The interface gave no cycle from which a ring request after a core
       reset is carried out, nor when a held request ends, so a test of an
       access in the first cycle after the reset had no expected outcome.
     - moderate
     - The interface now states both. A request that arrives while the
       station's synchronizer shows the core reset gets an error reply, and
       one that arrives after it is carried out. A request is held until its
       reply leaves.
     - ``+test=reset_core`` with ring requests across the end of the core
       reset, ``+test=ring``
     - passes

Release 1.2
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R13
     - BASE_OFF read from its register at the rule-3 select acts one dispatch
       cycle before STEER_EN, which reaches the choice through the
       predictor's copy register. With CTRL at 0x7, a write of 0x1 gives one
       cycle of loads STEER_EN at 1 and BASE_OFF at 0, and a load with a
       valid base entry and no stride hit goes to its base-value bank, which
       neither value allows.
     - moderate
     - BASE_OFF gates the D side of each slot's registered base-valid bit,
       which acts as its copy, so both bits of one write act from the same
       dispatch cycle.
     - ``+test=ctrl_switch`` of the patched bench, one write of both bits in
       mid-traffic
     - passes on the patched RTL with the floor of 21 (``make bench-eco``); the released RTL and a BASE_OFF that acts one cycle early or late fail it (run 053)
   * - R14
     - The grade's port registers lie within 55.52 ps of their mean clock
       arrival against 55.55 ps at SS (release 1.1), 0.03 ps in hand. A new
       clock tree for the base, spare flops on the port registers' leaf nets,
       or the router moving neighbouring wires in the ECO each can move the
       spread past the bar.
     - serious
     - The base sets the spread with a margin, at its cause in the tree, and
       keeps spare flops off the port registers' leaf nets. The ECO holds
       every unchanged net as special wiring while it routes.
     - sign-off ``clocks`` of ``lis_900_spares`` and ``lis_900_eco``
     - on the layouts of the mended RTL, sign-off ``clocks`` passed: ``lis_900_spares`` 37.3 ps at SS, ``lis_900_eco`` 37.2 ps (run 063)
   * - R15
     - Spare cells added to the flow of ``lis_900`` change its database, so
       release 1.1 could no longer be rebuilt as signed off.
     - serious
     - The base with spares is a new level, ``lis_900_spares``. The grade
       kept its flow until the reserve's floor changed every level's
       netlist; it now takes the base's tree and routing settings.
     - ``lis_900`` rebuilt byte for byte in the clean ``make signoff-900``
     - release 1.1's layout of run 051 rebuilt byte for byte until commit 71ffeca (run 055); the mended RTL replaces it, and a clean clone rebuilds the new layout byte for byte (run 060)
   * - R16
     - Release 1.1 said only that CTRL's other bits read 0. Software that
       writes ones there (0xFFFFFFFF) would set BASE_OFF on ``lis_900_eco``
       and change its steering.
     - minor
     - Bits 31:3 are reserved. Software must write them as 0, they read 0
       and a write to them has no effect, as the interface states.
     - *Interface of the load issue scheduler*, ``+test=ctrl_reserved``
     - passes on the patched RTL with the floor of 21 (``make bench-eco``)
   * - R17
     - A timing repair in the ECO that sizes, moves or swaps a cell changes
       the base layers, so the change is no longer metal-only.
     - moderate
     - The ECO's sign-off keeps the base layers in its ``frozen`` table, and
       timing is met with spare buffers and wiring alone.
     - the ECO's sign-off configuration, and its record of the spares taken,
       the touched nets and the changed masks
     - on the rebuilt base: 52 spares (18 of them buffers), 115 nets, the whole sign-off of ``lis_900_eco`` passed with its ``frozen`` check (base layers, pins, outline, run 063); masks M1 to M5 and V1 to V4, M6 and V5 on 7 nets, M7 and V6 on 5; M8 and M9 unchanged (run 062)

Decided cases
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 34 20 10

   * - id
     - case
     - decision
     - covered by
     - result
   * - C1
     - The block has no flush port and an entry frees only by issue. A
       squashed load thus stays until it issues, and a squashed producer's
       tag could be reused while loads still wait for it.
     - A contract with the neighbours. The integer scheduler broadcasts a
       squashed producer's tag before the tag is reused, and the load-store
       unit keeps a squashed load's load-queue index allocated until its
       last AGU result.
     - ``+test=squash`` and ``+test=random``, whose neighbour models keep
       the contract
     - passes
   * - C2
     - The 128 blocks are identical and cannot tell which station they are.
     - Relative addressing with no new pin. A request with station 0 is
       claimed, other requests are forwarded with the station number reduced
       by one, and replies pass unchanged.
     - ``+test=ring``
     - passes
   * - C3
     - A reply can collide with passing traffic, and a second request can
       arrive while the station holds one.
     - One request on the ring at a time, the master waiting for the reply or
       a time-out of more than ``16 + N`` ring cycles. Forwarding has
       priority over a waiting reply. A second request for the station while
       one is held is dropped without a reply.
     - ``+test=ring``
     - passes
   * - C4
     - In a pipeline model of two banks at most one re-steer reaches a bank
       in a cycle, and it always issues directly. No re-steer is ever
       inserted, so the model cannot exercise the reserve rule.
     - The pipeline model has one target bank fed by dispatch and three
       source pipes. With the reserve rule removed it must give a
       counterexample.
     - ``make model`` (pipeline), and its run with the reserve rule removed
     - ``make model`` passes; the copy without the reserve drops a re-steer
