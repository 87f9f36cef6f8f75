First placement of the netlist
==============================

We placed the synthesized netlist at depth 32 (75,797 standard cells, 13,745 registers, 16 macros) with
``make place``. The flow took about a minute on four threads: floorplan with its trial placement 8 s, grid and scan
swap under 1 s each, first global placement 10 s, scan stitch under 1 s, and the timing-driven placement with repair
36 s. Timing is at SS with ideal clocks, the flow mode of the constraints (``scan_en`` and ``test_mode`` free), 5%
derates, 10% on the macros and 40 ps of setup uncertainty.

Floorplan
---------

=================================== ==========================================
figure                              value
=================================== ==========================================
die                                 343.01 x 85.86 um (4.0 to 1)
core                                340.85 x 83.70 um
cells and macros of the netlist     11,200 + 3,064 um2, 50.0% of the core
stride-table row                    x 104.6 to 235.6 um, flush with the north edge
bank columns                        1.1, 48.6, 96.1 (front end), 246.9, 294.4, 341.9 um
utilization after repair            57% (16,359 um2 with macros)
scan chains                         7 of 1,949 flops on core_clk, 1 of 102 on ring_clk
scan-enable tree                    528 buffers in 2 levels
=================================== ==========================================

Timing
------

The worst setup slack is +82.5 ps and no path misses. The twenty worst ends are of three kinds:

- The free-entry count of a bank, from ``entry_valid`` and ``entry_ready`` to ``free_count`` (+82.5 ps): about 17
  levels of logic and 1,085 ps of cell delay inside the bank, with short wires.
- The dispatch buffer's compaction, from ``buffer_valid[1]`` to the words of the last buffer entries (+89 ps).
- Wakeup, from ``wku_tag`` at 500 ps through about 250 ps of broadcast buffers to the tag compare and
  ``entry_ready`` or ``buffer_ready`` (+88 ps).

On the netlist before this one, the worst path between registers ran from the stride-table read data to
``u_dispatch.buf_pos`` (+97 ps), with 240 ps in the macro.

Congestion
----------

A global route after placement ended without overflow. The busiest layers are M4 (43%) and M6 (42%). The tightest
gcell holds 119% of what detailed routing can fill, and 8.3% of the die lies above 100%, around the payload macros
and in the stride-table channels.

Checks
------

================================= =========================================================================
check                             result
================================= =========================================================================
floorplan check                   every item passes
banned cells                      0 nine-input AO/OA, 0 SLVT adders, 0 estimated ECO changes
SLVT share                        3.6% of 88,488 cells
check self-test                   each check fails on each of its bad inputs (3 for the cell lists, 6 faults
                                  for the floorplan check)
sign-off early run                PARTIAL with lock, placement (taps), constrained, exceptions and sdc passing
================================= =========================================================================

We also fed the flow each fault that must stop it, and each stopped it: a constraint on ``get_ports
no_such_port``, output ports ``crd_*`` without a delay (three unconstrained endpoints), two overlapping stride-table
macros (``MPL-0041``) and a grid without its VDD straps on M8 (``PSM-0069``).

Not checked
-----------

Hold, the clock tree, the IR drop and routing are not covered here.
