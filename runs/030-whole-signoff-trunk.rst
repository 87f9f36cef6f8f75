Whole sign-off with the read regions and the clock trunk
========================================================

We ran ``signoff run signoff/lis.toml -j 6 --record`` on the layout that
``make gds`` built with the floorplan of run 028 and the clock trunk of run 029
(the flow of commit 31654b7, RTL frozen at c539896). It took 67 minutes, most of it in
the slow-corner timing sessions of the clocks check. It ended in SIGNOFF PASS, with
28 checks passed and the record written to ``runs/signoff.csv``. A first start
of the run (row 035 of the run table) was stopped, because the tap cells and their nets shared names, which
the netlist readers refuse (the scan-shift simulation showed it first). The nets
were renamed and the layout rebuilt, with the same figures.

Verdicts
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 48 s
    PASS  placement    4 of 4 items passed, 51 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  structure    6 of 6 items passed, 66 s
    PASS  grid         7 of 7 items passed, 112 s
    PASS  crossings    8 of 8 items passed, 205 s
    PASS  lvs          7 of 7 items passed, 442 s
    PASS  macros       11 of 11 items passed, 590 s
    PASS  equiv        6 of 6 items passed, 599 s
    PASS  rtl          6 of 6 items passed, 722 s
    PASS  bench        16 of 16 items passed, 824 s
    PASS  coverage     6 of 6 items passed, 840 s
    PASS  parasitics   3 of 3 items passed, 863 s
    PASS  electrical   13 of 13 items passed, 863 s
    PASS  slack        36 of 36 items passed, 866 s
    PASS  corners      11 of 11 items passed, 866 s
    PASS  power        4 of 4 items passed, 1346 s
    PASS  routing      6 of 6 items passed, 1508 s
    PASS  ir           2 of 2 items passed, 1684 s
    PASS  gatesim      24 of 24 items passed, 1697 s
    PASS  drc          3 of 3 items passed, 1752 s
    PASS  mutants      2 of 2 items passed, 1944 s
    PASS  exceptions   3 of 3 items passed, 3734 s
    PASS  clocks       16 of 16 items passed, 3734 s
    PASS  constrained  19 of 19 items passed, 3734 s
    PASS  sdc          21 of 21 items passed, 3736 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lis: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

====================================== ================== ==================
figure                                 run 026            this run
====================================== ================== ==================
setup, func, SS                        +48.1 ps           +51.8 ps
hold, func, FF                         +16.1 ps           +6.8 ps
hold, func, SS                         +42.1 ps           +21.8 ps
setup, shift, SS                       +3,279 ps          +3,376 ps
clock latency, core_clk, SS (mean)     331.5 ps           344.8 ps
port skew, core_clk, SS                29.0 ps            40.0 ps (limit 62.5)
clock-pin slew at TT                   54.7 ps            45.4 ps
IR drop VDD / VSS                      0.91% / 0.87%      0.91% / 0.87%
power at TT on the workload            79.1 mW            79.7 mW
placed cells                           85,549             85,585
cell area                              12,295 um2         12,371 um2
utilization                            61.1%              61.4%
wire length                            0.92 m             1.04 m
DRC markers beyond the stock classes   0                  0
====================================== ================== ==================

The worst setup path is the wakeup path of the plan's timing risks
(``wku_tag[13]`` to ``g_bank[0].u_bank.entry_ready[12]``). The worst hold end
is an AGU input port (``agu_word[71]`` to ``u_resteer.g_port[0].word[71]``), 6.8 ps
at FF. The flow's own final timing read +37.6 ps setup and +13.4 ps hold for the
same layout, so its extraction is pessimistic for setup and optimistic for hold
here by 7 to 14 ps. The banks now sit in their columns, so wires are longer
than in run 026, where banks 0 and 1 were clumped east of the middle.

The project's own checks on the same layout all passed: floorplan check, banned
cells (0) and SLVT share (6.0% of 85,585), the scan shift through all eight
chains, the four-state reset simulation on the RTL and both netlists, and
equivalence of the synthesized and placed netlists with the RTL.
