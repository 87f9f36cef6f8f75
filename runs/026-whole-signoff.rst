Whole sign-off on the first routed layout
=========================================

We ran ``signoff run signoff/lis.toml -j 6`` on the layout that ``make gds``
built from the RTL of commit c539896 (the reset bypass in one kit cell), with
the flow of commit a00d552. It took 50 minutes, most of it in the two slow-corner
timing sessions. Every check passed but ``record``, which failed because
``runs/signoff.csv`` did not exist yet. A second run with ``--record``
followed to write it.

Verdicts
--------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 45 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  structure    6 of 6 items passed, 67 s
    PASS  placement    4 of 4 items passed, 103 s
    PASS  grid         7 of 7 items passed, 104 s
    PASS  crossings    8 of 8 items passed, 180 s
    PASS  rtl          6 of 6 items passed, 423 s
    PASS  lvs          7 of 7 items passed, 434 s
    PASS  macros       11 of 11 items passed, 522 s
    PASS  bench        16 of 16 items passed, 524 s
    PASS  equiv        6 of 6 items passed, 565 s
    PASS  coverage     6 of 6 items passed, 672 s
    PASS  electrical   13 of 13 items passed, 689 s
    PASS  parasitics   3 of 3 items passed, 689 s
    PASS  slack        36 of 36 items passed, 691 s
    PASS  corners      11 of 11 items passed, 691 s
    PASS  routing      6 of 6 items passed, 1126 s
    PASS  power        4 of 4 items passed, 1352 s
    PASS  gatesim      24 of 24 items passed, 1597 s
    PASS  ir           2 of 2 items passed, 1626 s
    PASS  drc          3 of 3 items passed, 1652 s
    PASS  mutants      2 of 2 items passed, 1824 s
    PASS  exceptions   3 of 3 items passed, 3014 s
    PASS  clocks       16 of 16 items passed, 3014 s
    PASS  constrained  19 of 19 items passed, 3015 s
    PASS  sdc          21 of 21 items passed, 3016 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL lis (not signed off): 28 passed; failed: record

Report lines
------------

::

    rtl       11457 of 11457 registers' next states proved equal to the RTL
    slack     hold/func/FF 0.016076 ns, u_resteer.g_port[0].word[82] QN to word[79] SI
    slack     hold/func/SS 0.042131 ns, wku_tag[18] to g_bank[1].u_bank.late_tag[18]
    slack     output_setup/shift/SS 3.279 ns, u_ring_node.u_acknowledge_sync to scan_out[7]
    clocks    port_skew/func/SS/core_clk 0.029025 ns (at most 0.0625), 0 of 1539 port registers over
    clocks    slew/func/TT 54.715 ps (at most 60), 0 of 11425 pins over
    ir        drop/VDD 0.907 % (at most 3), drop/VSS 0.871 %, static, over the M9 pin shapes
    power     79.15 mW on test=workload, mode func, corner TT, 100 % of 388345 pins annotated
    mutants   27 of 30 caught, 19 of 20 in control logic
    coverage  100 % of lines and branches, with two written exclusions

Figures
-------

========================== ==================
figure                     value
========================== ==================
setup slack, func, SS      +48.1 ps
hold slack, func, FF       +16.1 ps
hold slack, func, SS       +42.1 ps
setup slack, shift, SS     +3,279 ps
clock latency, skew        331.5 ps, 49.5 ps
standard cells             65,787 synthesized, 85,549 routed
die, core                  323.62 x 81.00 um, 321.46 x 78.84 um
utilization                61.1 %
power, of it macros        79.1 mW, 64.4 mW
static IR drop             0.91 % VDD, 0.87 % VSS
DRC markers                0 (35,880 stock-class markers counted apart)
========================== ==================

The macros have typical views only, so their timing carries a 10% derate and
the power and IR figures are estimates. The IR run adds the stated 3 mW and
1.5 mW to each macro on top of the Liberty's clock-pin energy, so the drop is
conservative by that energy.

Not run here: the project's own checks, which ``make signoff`` runs after
the command (scan shift, four-state reset, floorplan, banned cells, SLVT).
Each passed on the same layout by hand, except the floorplan check's
orientation item, which stays listed in signoff/pending.

Second run, with --record
-------------------------

``signoff run signoff/lis.toml -j 8 --record`` on the same layout wrote
``runs/signoff.csv`` and ended::

    SIGNOFF PASS lis: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures equal those above. The block is still not signed off, because the
floorplan check's orientation item fails (signoff/pending) and the kit
update's ECO has not been made.
