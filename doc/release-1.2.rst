Release notes 1.2
=================

Release 1.2 adds two levels of the 900 MHz grade. ``lis_900_spares`` is the
grade rebuilt with spare cells in its base layers, from the same RTL, kit,
die, pins and macros, so that a late functional change can go in on the metal
and via masks alone. ``lis_900_eco`` is such a change, made on that base's
routed database: CTRL bit 2, BASE_OFF, which skips the base-value rule of the
bank choice (*Interface of the load issue scheduler*, Registers). Releases 1.0
and 1.1 stay as released, and their layouts rebuild byte for byte with this
release's scripts.

From a clean checkout of commit 71ffeca, the release's one command, ``make
signoff-900-eco SIGNOFF_FLAGS=--release``, gave SIGNOFF PASS for the base
and for the ECO (30 checks passed, 4 not applicable, at each level), with
the record check, and every own check of both passed (run 054). Its layouts
are byte for byte those of runs 052 and 053, where the two levels were first
signed off step by step. From clean checkouts of the same commit, ``make
signoff-900`` signed off release 1.1 again (run 055) and ``make signoff``
release 1.0 (run 056), each on a layout byte for byte as released.

Views
-----

``make LEVEL=lis_900_spares handoff`` and ``make LEVEL=lis_900_eco handoff``
write each level's views under ``build/LEVEL/handoff/LEVEL``.

=================================== =================================================
file                                corner and mode
=================================== =================================================
``lis.gds``                         merged layout; the register files are empty cells
``lis.lef``                         abstract of the routed block, outline and pins as
                                    release 1.0's
``lis_SS.lib``, ``_TT``, ``_FF``    one session a corner, mode ``func``, 1.111 ns
``lis_CORNER_outputs.rpt``          clock to output of the ``iss_`` and ``crd_``
                                    ports at SS, TT and FF
``lis.v``                           routed netlist without fillers
``lis.spef``                        the updated kit's extraction rules
``lis_func.sdc``, ``lis_shift.sdc`` constraints of each mode at the grade's period,
                                    budgets resolved
=================================== =================================================

The spare cells by group, region and place are in the base's
``pnr/reports/spares.rpt``, and those that the ECO took, with the patch gate
each one implements, in the ECO's ``map/spares_taken.tsv``. Timing through
the register files rests on their typical-only views, so those figures are
estimates.

Limits
------

Both levels are signed off under the grade's locked limits (core clock
1.111 ns in ``func``, the port budgets at their share of the period, the
register files' power scaled to 900 MHz). The base's ``frozen`` table holds
ports, pin shapes, pin order and outline to release 1.0's routed layout. The
ECO's holds the base layers, ports, pin shapes, pin order and outline to the
base's routed layout, so no cell is sized, moved or swapped to another
threshold voltage, and it bounds the rerouted nets at 150. No limit misstates
the requirements.

Figures
-------

The figures are those of runs 054 and 055, from commit 71ffeca.

================================== ============== ==================== ====================
figure                             ``lis_900``    ``lis_900_spares``   ``lis_900_eco``
================================== ============== ==================== ====================
setup at SS                        +19.3 ps       +52.4 ps             +52.2 ps
hold at FF                         +13.0 ps       +12.0 ps             +11.1 ps
port registers about their mean    55.52 ps       19.1 ps              19.3 ps
standard cells, routed             91,166         91,480               91,480
spares (taken)                     none           1,064                1,064 (45)
SLVT share                         11.2%          13.8%                13.8%
static IR drop                     0.99%          0.99%                0.99%
power at the workload              88.9 mW        90.3 mW              90.3 mW
nets rerouted                      n/a            n/a                  104
================================== ============== ==================== ====================

The port registers' bar is 55.55 ps, 5% of the period.

The ECO's masks are M1 to M5 and V1 to V4 on the 104 routed nets, and M6 and
V5 on two nets and M7 and V6 on one, where those nets had wiring in the base.
M8 and M9 are unchanged.

Pending rows
------------

None. ``signoff/pending`` does not exist.

Known weaknesses
----------------

- Spares of a group abut one another, and three of them could not be reached
  beside their group's tie wiring; they are listed as not to be taken.
- The ECO's nets run far round the held wiring, and 11 spare buffers carry
  them. The changed read-back cone takes more spares than a hand edit would.
- No spare flop is on ``ring_clk``, so a change in the ring's domain would
  need another base.
- The equivalence checker pairs neither copied clock gates nor a spare flop
  under its spare's name: the project's proof folds the copies after checking
  them against their originals, and names the taken flop for its register.
- Scan capture is not simulated, no ATPG has been run, and two mutants
  survive that the interface cannot reach, as in releases 1.0 and 1.1.
