Metal-only ECO on the spares: lis_900_eco
=========================================

Release 1.2's change, CTRL bit 2 BASE_OFF, goes onto the spare cells of
``lis_900_spares`` (run 052) as an ECO on its routed database, with the base
layers held. The patches under ``eco/base_off`` turn the RTL, the reference
model and the bench into the patched design.

Bench
-----

``make bench-eco`` on the patched sources passed lock, design and bench: the
twelve runs, two of which carry the new directed tests
(``+test=predict+base_off+ctrl_switch`` and
``+test=ring+ctrl_readback+ctrl_reserved``), since a bench has twelve runs at
most. Coverage was 100% of lines and branches, and 29 of 30 mutants (19 of 20
in control logic) were caught, the two survivors being release 1.1's (run
046). The new runs fail on the released RTL and on two wrong versions of the
patch, BASE_OFF acting one cycle early (a flop read at the rule-3 select) and
one cycle late, with seeds 1 to 9. No drawn mutant landed on the BASE_OFF
logic; six hand-made faults in it (reset 1, read-back stuck, written from bit
3, gate missing, gate inverted, write ignored) each failed the new runs.

Mapping
-------

The patched synthesis is laid out afresh by synthesis: only 10,365 of its
53,815 gates match the base's synthesis by structure. Matching by value over
8,192 random patterns, from the common ports, registers and macro pins, found
one new register, ``u_csr.base_off``, and five changed loads,
``u_predict.base_valid_q[0..3]`` and ``u_csr.reply_data[2]``, behind 23 cells
of the patched synthesis. Mapped again onto the spare types, they became 34
spares: 7 AND2, 7 AO22, 3 INV, 8 NAND2, 6 NOR2, 2 OR2 and one scan flop, which
took the register. Base signals are taken from the base's routed netlist by
value, since repair had left one synthesized gate driving the complement of
its net.

Routing
-------

Only the touched nets are routed, with every other net held as special wiring
in a scratch design, and their wiring is spliced into the edited DEF, which
fails if any held net moved. Three faults came up:

- A spare NOR2 between tie-wired neighbours left three end-of-line markers on
  M2 against its group's tie net, which the router could not clear; routing
  the same nets again from other seeds left the same three. It is listed in
  ``eco/spare_exclude.txt`` with its reason, as are two spare BUFx4 of group
  28 that met the same rule against a held clock net and the tie net.
- The first ECO layout signed off except ``electrical``: 20 pins over the
  slew limit at SS, up to 843 ps at the patch's OR2 fed from
  ``u_dispatch.in_valid[3]``, whose flop also went over its load limit
  (46.91 against 46.08 fF). The patch ran base nets and small spare gates
  over 60 to 150 um, much of it round the held wiring: a NOR2 12 um from its
  load was routed 100 um. The mapping now times the patch's nets on placed
  wires against three quarters of the slew limit, routes the patch once to
  find nets over 50 um, and puts a spare BUFx4 near each such driver with
  repeaters every 50 um. That took 11 spare buffers.
- With the full M2 to M7 stack 27 nets changed M6 and 10 changed M7. Routed on
  M2 to M5, only nets that had wiring there in the base change those masks.

Results
-------

================================== ===================== =====================
figure                             first ECO layout      ECO layout
================================== ===================== =====================
spares taken                       34                    45 (11 buffers)
nets touched and routed            90                    104
router markers after routing       0                     0
setup at SS (flow)                 +19.1 ps              +19.3 ps
hold at FF (flow)                  +10.3 ps              +10.4 ps
patch pins over the slew limit     20 (sign-off, SS)     none (flow)
================================== ===================== =====================

The flow's timing of an ECO database reads it from DEF, and read so the base
itself gives +18.2 ps of setup where its own database gives +45.4 ps, so
these figures are for comparing the two ECO layouts only.

The ECO's masks, from ``make LEVEL=lis_900_eco eco-record``: M1 to M5 and V1
to V4 change on the touched nets, M6, V5, M7 and V6 on two or three nets that
had wiring there in the base, and M8 and M9 are unchanged.

Equivalence
-----------

The project's proof of the routed ECO netlist against the patched RTL came
back inconclusive while the taken spare flop kept its spare's name: the
checker found no relation between the registers. Named for the register that
it implements, from the ECO's record, the netlist is proved equal. Sign-off's
``equiv`` compares register by register without that step.

Sign-off
--------

``make LEVEL=lis_900_eco signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on
the ECO layout with spare buffers (scripts of commit 9d2a5c1), 55 minutes::

    PASS  frozen       5 of 5 items passed, 278 s
    PASS  equiv        6 of 6 items passed, 308 s
    PASS  electrical   13 of 13 items passed, 718 s
    PASS  slack        36 of 36 items passed, 728 s
    PASS  clocks       16 of 16 items passed, 3161 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS lis_900_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    base_layers 0 changes
    nets_rerouted 104 (at most 150)
    setup/func/SS 0.052203 ns, wku_tag[0] to g_bank[3].u_bank.entry_ready[0]$_DFF_P_/D
    hold/func/FF 0.011141 ns, dsp_lqi[0] to u_dispatch.g_input[0].lqi[0]$_DFF_P_/D
    port_skew/func/SS/core_clk 0.019332 ns (at most 0.05555), u_resteer.g_port[1].word[28]$_DFF_P_/CLK

Setup +52.2 ps at SS, hold +11.1 ps at FF and +31.6 ps at SS, port registers
within 19.3 ps of their mean arrival after the ECO (19.1 ps on the base),
IR drop 0.99% (an estimate), power 90.3 mW. No cell was added, removed,
resized or moved. The run wrote the level's figures to ``runs/signoff.csv``.

The project's own checks in the same run: equivalence of the patched RTL's
synthesis and of the routed ECO netlist with the patched RTL passed, the
scan shift through the eight chains, the four-state reset on the patched RTL
and both netlists, the SLVT share (13.8%) and the banned cells (none) passed,
and the hand-off views were written. The timed scan shift failed at FF on 17
negative cell delays of up to 3.2 ps in the SDF, which the check refuses:
that SDF had been written from the flow's own extraction of an earlier ECO
layout, and the SDF rule did not yet follow sign-off's parasitics. With the
rule depending on them, ``make LEVEL=lis_900_eco eco-own-checks`` wrote the
SDF from sign-off's SS and FF parasitics and passed: eight chains right at SS
and at FF, no timing-check violation, one delay clamped at FF and none below
-1 ps.

The first ECO layout's sign-off ran until ``clocks`` and was stopped after
``electrical`` had failed (above), to free the memory for the base's run.
