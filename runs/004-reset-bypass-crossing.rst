Reset bypass and the crossing check
===================================

We ran sign-off's crossing check on the first placed database (``build/pnr/6_place.def``), with the checks that
need no routing.

Failure
-------

::

    fail reset/core_rst_n: core_rst_n reaches g_bank[0].u_bank.u_issue_gate.u_icg.ENA, which is no flip-flop,
         ... and 1840 more

The reset synchronizer selects its output with ``test_mode``, so that the tester owns reset in scan. Synthesis
merged that selection into the gates that read the reset, where the bypassed port and the synchronized reset meet in
one complex gate. Holding ``test_mode`` at 0 in mode ``func`` then no longer makes any gate's output constant, and the
raw port is traced into every register with a synchronous reset. The open timer shows the same path in mode
``func``, from ``core_rst_n`` to ``u_csr.counter[25]``.

Fix
---

The bypass term ``test_mode & ~rst_n_async`` goes into one instantiated AND cell of the kit inside the reset
synchronizer, as the clock gate does. With ``test_mode`` at 0 that cell's output is constant, so the port ends there
in mode ``func``. Keeping the reset net itself from being merged was the other choice, and it was worse: the net then
went without buffers in synthesis (-170 ps by the estimate) and 44 registers were copied.

================================== =========================== ===========================
figure                             merged bypass               bypass in one cell
================================== =========================== ===========================
``crossings``                      7 of 8, reset fails         8 of 8
reset port reaches in ``func``     1,843 pins                  2 (first stage, bypass cell)
================================== =========================== ===========================

The fix was made on a copy of the RTL and run through synthesis, placement (setup slack +86 ps) and the crossing check
there. It belongs to the reset synchronizer's RTL, so it lands with that file. The layout flow should keep the two
bypass cells from being rebuilt by its repairs.
