First synthesis and the queue depth
===================================

We synthesized the complete RTL for the first time at the slow corner (SS, 0.63 V, 100 C), at the RTL's default
``QUEUE_DEPTH`` of 32 and again at 24, the low end of the range that the architects accept. Both runs used the
same script, constraints (mode ``func``) and cell bans, with registers kept under their RTL names.

Results
-------

=================================== ============ ============
figure                              depth 32     depth 24
=================================== ============ ============
standard cells                      78,054       63,514
registers                           13,701       11,381
clock gates                         240          208
standard-cell area (um2)            11,222       9,350
RVT cells                           74,684       60,537
LVT cells                           3,092        2,776
SLVT cells                          278          201
SLVT share                          0.36%        0.32%
nine-input AO/OA cells              0            0
SLVT adder cells                    0            0
estimated ECO changes               0            0
slack by the layout estimate        +1 ps        +12 ps
worst slack, ideal clocks           -71 ps       -56 ps
=================================== ============ ============

Both sizes lie well above the planned 50,000 cells. The count falls by about 1,800 cells for each entry that the
four banks lose, so even the least accepted depth stays 27% over the plan. We add no logic to reach a size and cut no
function, so the depth that comes nearest the plan is 24, provided that it is not below the least depth that the
specification derives for 3.5 loads a cycle.

Two figures put the count in proportion. Keeping every register under its RTL name costs about 6.7% (73,173 cells
at depth 32 under a free register policy). Barring the nine-input AO and OA cells and the SLVT adders from the start
cost nothing that we can tell apart from the synthesis's own spread: with the bans lifted, the netlist held no
nine-input cell and two SLVT adder cells, and 76,846 cells in all.

Choice
------

The RTL now sets ``QUEUE_DEPTH`` to 24, with the reserve count that gives a floor of 18 and a least depth of 20
(see the specification's Reserve section), so the depth keeps four entries of margin over that bound. At high
effort (see the next record) that netlist has 64,271 standard cells, 28.5% above the planned 50,000. The range
ends at 24, so we leave the figure there: no logic is added to reach a size and no function is cut.

Worst paths
-----------

The worst paths at depth 32 all start at the issue registers of the banks:

- ``g_bank[a].u_bank.issued_normal`` through the reserve counts (chains of full adders) to the age-matrix rows of
  another bank (``g_bank[b].u_bank.u_age.order``), for example from bank 3 to bank 0, which the floorplan places at
  opposite ends of the block. The path has about 1,200 ps of logic and no wire yet.
- The same start through the dispatch insert position (``u_dispatch.buf_pos``) and the credit return
  (``u_dispatch.crd_count``, ``credit_pending``).
- Wakeup from the ``wku_tag`` pins (500 ps input budget) to ``entry_ready`` and ``u_dispatch.buf_ready``, with
  about 8 to 14 ps to spare by the estimate.

At depth 24 the stride-table read data (``u_predict...u_macro/rdata_out``) to ``u_dispatch.bank_count`` and
``buf_pos`` comes up as well. The cross-bank path from an issue to another bank's age matrix is the one that layout
will lengthen most, since it crosses the die in one cycle.

Not checked here
----------------

These are estimates of the synthesis tool, without placement, clock tree or scan. The equivalence of the depth-32
netlist with the RTL was proved (exit 0). The depth-24 netlist was not proved.
