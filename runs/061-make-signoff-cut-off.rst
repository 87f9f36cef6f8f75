A clean make signoff cut off by a machine restart
=================================================

We cloned commit 9ef0dd6, which gives every sign-off tool five times its own
time-out, beside the project's folder with ``build/`` empty, and ran ``make
signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6``. The grade's layouts of run
060 and the ECO trials of run 062 ran beside it.

The layout of ``lis`` was byte for byte that of run 059. In the whole
sign-off of ``lis`` every check that had ended passed, among them slack,
corners, power, routing, macros, IR, gate-level simulation, DRC, LVS,
mutants, coverage, crossings and equivalence. The checks ``clocks``, ``sdc``,
``constrained`` and ``exceptions`` wait for the timing audit. Its run in mode
``func`` at SS had been tracing ports for 48 minutes, and had reached the
trace after the exceptions at about 41 minutes, when the machine was
restarted and every run ended. No verdict was written, and the build folder
was lost with the machine.

Fix
---

The first half of the audit took 41 minutes at a load of 14 to 17 on 15
cores, so the whole audit needs about 85 minutes, close to the 100 minutes
that five times the tool's time-out allows. The configurations now give ten
times (commit 1714a06).
