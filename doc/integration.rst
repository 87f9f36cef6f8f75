Integration notes
=================

``lis`` is one flat hard block, placed once in each of the 128 cores between
rename and the integer scheduler on its north side and the load-store unit on
its south side. These notes give what chip integration needs to place it,
clock it, reset it, power it and connect its neighbours. The ports and their
behaviour are specified in *Interface of the load issue scheduler*, and the
design behind them in *Load issue scheduler specification*.

Views
-----

The block is delivered as the signed-off database and GDS, and then as the ECO
database, GDS and reports on the updated kit. ``make handoff`` writes the views
of the frozen layout under ``build/handoff/frozen``, and ``make eco-handoff``
those of the ECO under ``build/handoff/eco``. Each delivery carries the same
files.

================= =================================== ================================================
file              corner and mode                     content
================= =================================== ================================================
``lis.gds``       none                                merged layout; the register files are empty cells
``lis.lef``       none                                outline, pins and obstructions, unchanged by the
                                                      ECO
``lis_SS.lib``    SS, 0.63 V, 100 C, mode ``func``    timing view
``lis_TT.lib``    TT, mode ``func``                   timing view
``lis_FF.lib``    FF, mode ``func``                   timing view
``lis.v``         none                                routed netlist without fillers
``lis.spef``      the kit's one set of extraction     parasitics of the routed wires
                  rules (ECO: the updated rules)
``lis_func.sdc``  mode ``func``                       constraints, reference registers resolved
``lis_shift.sdc`` mode ``shift``                      constraints, reference registers resolved
================= =================================== ================================================

Each Liberty view is written in a session with its corner alone loaded, from
the constraints without their input driving cells, since a driver would be
counted into every arc. In the views of run 063 the clock-to-output arc of
``iss_valid[0]`` starts at 537.6 ps at SS, 371.6 ps at TT and 278.2 ps at FF
(first entry of each rising table), so the fast view carries the fast
delays. The views leave out the path exceptions that name
``-through`` or ``-to`` points, so they can be tighter than the block at its
crossings and reset inputs. The SDC files are written from the project's
constraints after extraction, so each port budget names the register nearest
the block's mean clock arrival, as sign-off timed it.

The register files have a typical view only, which the constraints derate by
10% at every corner. Every arc of the timing views that passes through a
register file is an estimate, and so are the power and IR drop figures that
come with each delivery, since they include the register files' own power.

Clocks
------

============ ======== ================ ================ ==========================
clock        pin      ``func``         ``shift``        notes
============ ======== ================ ================ ==========================
``core_clk`` north,   1.25 ns (800     10 ns            setup uncertainty 40 ps,
             middle   MHz)                              hold 8 ps
``ring_clk`` west     10 ns (100 MHz)  10 ns            asynchronous to
                                                        ``core_clk`` in both
                                                        modes, may stop while
                                                        the station holds no
                                                        request and both resets
                                                        are high
============ ======== ================ ================ ==========================

- The port budgets below count from the mean clock arrival at the block's port
  registers, not from the clock pin. The block's insertion delay from its clock
  pin to that mean arrival is reported with each delivery. It was planned at
  about 200 ps and is 367 ps at SS in the frozen block and 377 ps after the ECO
  (sign-off's mean arrival, run 063). The chip's clock tree balances it against
  the neighbours'.
- Timing closes at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF, in both
  the frozen block and the ECO (run 063).
- The block has no generated or divided clock, and it forwards no clock.

Resets
------

============== ======== ============================== =====================
reset          pin      minimum low                    clears
============== ======== ============================== =====================
``core_rst_n`` north,   8 ``core_clk`` and 4           the core domain
               middle   ``ring_clk`` cycles
``ring_rst_n`` west     4 ``ring_clk`` and 8           the ring station
                        ``core_clk`` cycles
============== ======== ============================== =====================

- Both resets are active low and asynchronous at the port. Each is synchronized
  inside the block and acts synchronously, so its clock must run while it is
  low.
- Each can be asserted alone. Both may be low together and released in either
  order.
- Rename and the load-store unit must be reset together with the block's core
  domain, since loads in flight are lost.
- Rename must be out of reset and counting credits 4 ``core_clk`` cycles after
  ``core_rst_n`` is released at the port, when the block begins to return the
  24 credits of the pool.
- A ring reset leaves the registers and counters as they were. The ring master
  sees no reply to a request that was in progress and times out.
- With ``test_mode`` at 1 the reset synchronizers are bypassed and the tester
  drives reset directly.

Port budgets
------------

========== ====== ===== ====== ================================================
edge       ports  pins  dir    the neighbour must meet
========== ====== ===== ====== ================================================
north      dsp\_  364   in     arrival by 600 ps
north      wku\_  54    in     arrival by 500 ps
north      crd\_  3     out    the block's output is valid at 550 ps, so the
                               receiver has 700 ps
south      agu\_  384   in     arrival by 440 ps
south      iss\_  344   out    valid at 550 ps, so the receiver has 700 ps
west       ring   100   in/out arrival by 4.5 ns, output valid at 4.5 ns
                               (45% of the 10 ns period each way)
east       scan   18    in/out in ``func`` ``scan_in[6:0]`` and
                               ``scan_out[6:0]`` have the budgets of ``dsp_``
                               and ``crd_``, and ``scan_in[7]`` and
                               ``scan_out[7]`` those of the ring. In ``shift``
                               the input delay is 4 ns and the output delay
                               6 ns.
========== ====== ===== ====== ================================================

Every output comes straight from a register. Inputs are taken on registers
beside their pins, except ``wku_``, which reaches the ready flop of every
waiting load in the cycle it arrives. The budgets assume a BUFx4 driver and a
4 fF load at each pin.

Pins and outline
----------------

The outline is a 4:1 rectangle, planned at about 295 x 74 um and fixed at RTL
freeze. The LEF of each delivery gives its exact size.

========== ============= ===== ================================================
edge       layers        pins  ports
========== ============= ===== ================================================
north      M5, M7        423   ``dsp_`` over the middle half, ``wku_``,
                               ``crd_``, ``core_clk`` and ``core_rst_n`` in
                               the middle
south      M5, M7        728   ``iss_`` port ``b`` and ``agu_`` port ``b``
                               under bank ``b``, banks 0 to 3 from west to east
west       M4, M6        102   ``ring_in_``, ``ring_out_``, ``ring_clk``,
                               ``ring_rst_n``
east       M4, M6        18    ``scan_en``, ``test_mode``, ``scan_in``,
                               ``scan_out``
========== ============= ===== ================================================

- Signals use M1 to M7 inside the block. M8 and M9 carry its power mesh, so the
  chip routes no signal over the block on M8 or M9.
- Bank ``b``'s ``iss_`` and ``agu_`` pins lie under that bank, so the
  load-store unit's pipe for bank ``b`` should sit south of that quarter of
  the block.

Power
-----

- The supply pins are VDD and VSS, as the M9 straps of the block's mesh. The
  chip's grid connects to them on M9.
- The block holds its static IR drop within 3% of the supply on each of VDD and
  VSS, measured from its M9 pins with the macros' stated 3 mW (128x64) and 1.5
  mW (32x46) added. The chip's own drop to those pins adds to it, so the chip's
  budget must leave the block its 3%.
- Power at the sustained workload is reported with each delivery.

What the block assumes of its neighbours
----------------------------------------

Rename
~~~~~~

- It starts from zero credits after reset and never presents more valid slots
  than it holds credits. The block's behaviour is undefined otherwise.
- Slot 0 is the oldest of a group, and a group is older than every later group.
- ``dsp_base_ready`` covers every tag broadcast before the dispatch cycle.
- The block sustains four loads a cycle when rename spends a credit in the
  cycle after ``crd_count`` brings it. If rename registers ``crd_count`` before
  using it, 24 credits still cover four loads a cycle, with no margin left.
- There is no flush. A squashed load still issues.

Integer scheduler
~~~~~~~~~~~~~~~~~

- Up to six tag broadcasts a cycle on ``wku_``.
- Every tag that a waiting load names is broadcast once before it is
  reallocated. This holds for a squashed producer too, whose tag is broadcast
  when it is dropped. Otherwise a load can wait for ever.

Load-store unit
~~~~~~~~~~~~~~~

- The load pipe of bank ``b`` takes every load that ``iss_`` port ``b`` sends,
  one a cycle, with no back-pressure.
- It returns exactly one AGU result for each load, on ``agu_`` port ``b``, in
  issue order, with the issue word exactly as sent.
- The block is sized for a latency of 3 cycles from ``iss_`` to ``agu_``. A
  longer or varying latency is correct but lowers throughput, and a latency
  under 1 cycle is not allowed. Once the latency is back at 3 cycles, the
  block is back at four loads a cycle (run 057).
- A load-queue index stays allocated until the load's last AGU result has
  returned. A re-steered load returns two, and a squashed load still returns
  its results.

Ring master
~~~~~~~~~~~

- Stations are addressed relatively. The master sends a request with station
  ``k`` for the ``k``-th block after it on the ring, counting from 0. The
  blocks need no strap or station pin.
- One request at a time on the ring. The master sends the next request only
  after the reply to the last one, or after a time-out of more than ``16 + N``
  ring cycles for a ring of ``N`` stations.
- A reply leaves its station at most 16 ring cycles after the request arrived,
  provided ``core_clk`` runs at 100 MHz or more.
- An error reply means the core domain was in reset, the address is not in the
  register map, or the write was to a read-only register.
- A station holds a request until its reply leaves, and drops a second
  request for itself in that time. A master that waits for each reply never
  meets this.
- For the first ring cycles after ``core_rst_n`` is released the station
  still answers with an error, as the interface's section on resets states.

Kit update and ECO
------------------

The kit update arrives after sign-off and is taken by an ECO on the frozen
database, signed off on the updated kit with the same limits (run 063).

- The outline, the macros and every pin are unchanged, so the LEF stays as it
  was and the chip's floorplan and routing to the block need no change.
- No banned cell remains in the block, and at most 10% of its standard cells
  are added, removed or resized.
- The GDS, netlist, SPEF and Liberty views change and replace the earlier ones.
  The port budgets and the clock and reset rules above stay as they are.

Speed grade lis_900
-------------------

``lis_900`` is the 900 MHz grade of the same block, built from the same RTL
on the updated kit. It takes the slot of ``lis``: the die, the macros, every
pin and its layer are those of release 1.0, so the LEF's outline and pins are
unchanged and the chip's floorplan and routing to the block stay as they are.
The reset, power and neighbour rules above hold as written, and the function
and every latency in cycles are unchanged.

- ``core_clk`` runs at 1.111 ns in ``func``. ``ring_clk`` and scan shift stay
  at 10 ns.
- The port budgets keep their share of the period, since the neighbours run
  at the same grade: ``dsp_`` arrives by 533.3 ps, ``wku_`` by 444.4 ps,
  ``agu_`` by 391.1 ps, and ``crd_`` and ``iss_`` are valid at 488.8 ps, which
  leaves the receiver 622.2 ps. The ring keeps 4.5 ns each way.
- The block's static IR drop is held within 3% with the macros' power scaled
  to 900 MHz (3.375 and 1.6875 mW).
- ``make LEVEL=lis_900 handoff`` writes the grade's views under
  ``build/lis_900/handoff/lis_900``, the same files as above: ``lis.gds``,
  ``lis.lef``, ``lis_SS.lib``, ``lis_TT.lib`` and ``lis_FF.lib`` (mode
  ``func``, one session a corner), ``lis.v``, ``lis.spef`` (the updated
  extraction rules) and ``lis_func.sdc`` and ``lis_shift.sdc``.

The clock to output of the issue and credit ports, from the edge at the
``core_clk`` pin to the port with a 4 fF load, in mode ``func``
(``lis_CORNER_outputs.rpt`` of the views, run 063):

====== ===================== =====================
corner ``iss_`` (344 pins)   ``crd_`` (3 pins)
====== ===================== =====================
SS     465.3 to 645.7 ps     513.7 to 614.9 ps
TT     323.9 to 436.4 ps     355.8 to 421.9 ps
FF     241.1 to 319.7 ps     266.8 to 314.1 ps
====== ===================== =====================

These include the block's clock insertion delay, 385 ps at SS on average
(the flow's figure, run 060), against 368 ps in release 1.0.

Release 1.2: lis_900_spares and lis_900_eco
-------------------------------------------

``lis_900_spares`` is the 900 MHz grade rebuilt with 1,045 spare cells in 55
groups, and ``lis_900_eco`` is its metal-only ECO that adds CTRL bit 2,
BASE_OFF (*Interface of the load issue scheduler*, Registers). Both keep the
slot of ``lis``: die, macros, pins and their layers are those of release 1.0,
and the port budgets, clocks, resets and power rules are those of
``lis_900``.

- The ECO changes the masks of M1 to M7 and their vias only, and only on the
  nets that it routed. The base layers and M8 and M9 are those of
  ``lis_900_spares``, so the ECO's LEF is the base's.
- Software writes CTRL bits 31:3 as 0. On ``lis_900_eco`` bit 2 is BASE_OFF;
  at every other level it reads 0 and ignores writes.
- The spare cells by region, for the next ECO, are listed by ``make
  LEVEL=lis_900_spares spares`` in ``build/lis_900_spares/pnr/reports/
  spares.rpt`` (group, region, place), and those that the ECO took in
  ``build/lis_900_eco/map/spares_taken.tsv``.
- ``make LEVEL=lis_900_spares handoff`` and ``make LEVEL=lis_900_eco handoff``
  write each level's views under ``build/LEVEL/handoff/LEVEL``: ``lis.gds``,
  ``lis.lef``, ``lis_SS.lib``, ``lis_TT.lib`` and ``lis_FF.lib`` (mode
  ``func``, one session a corner), ``lis.v``, ``lis.spef`` (the updated
  extraction rules), ``lis_func.sdc`` and ``lis_shift.sdc``, and the clock to
  output of the ``iss_`` and ``crd_`` ports at each corner.

The base's clock insertion delay is 364 ps at SS on average (the flow's
figure, run 060), 21 ps less than the grade's, so the clock to output of its
ports is shorter by about that much.
