Constraints of the layout flow
==============================

Sign-off reads ``constraints/lis.sdc`` in modes ``func`` and ``shift``. The layout flow reads the same file without
a mode, and the first version left both ``scan_en`` and ``test_mode`` free there, so that one pass would time the
functional and the shift paths. We timed that mode with the open timer on the synthesized netlist, without wires.

Cause
-----

With ``test_mode`` free, two paths appeared that no sign-off mode has:

- ``test_mode`` (600 ps input delay) through the reset bypass of ``u_core_reset`` into the synchronous reset of
  every core register, at 1.25 ns. The worst, to ``u_csr.counter[25]``, missed by 139 ps before any buffering.
- ``test_mode`` into the ring registers through the same bypass, timed as a core-to-ring path inside the single
  1.25 ns window between the two clocks (to ``u_ring_node.ring_out_data[10]``, -32 ps).

In ``func`` the test mode is held at 0 and in ``shift`` at 1, so neither path is ever timed at sign-off. The bypass is
timed in ``shift`` at 10 ns.

Fix
---

The flow mode now holds ``test_mode`` at 0, as ``func`` does. ``scan_en`` stays free, so that the flow repairs hold
on the shift paths, but with a 0 ps input delay, because its setup belongs to the 10 ns shift clock. The reset ports
get a 0 ps input delay in the flow mode as well, which the flow's setup check asks for; their bound of one period
still governs them.

======== ====================== ======================
mode     worst slack before     worst slack after
======== ====================== ======================
flow     -139 ps                +15 ps
func     +15 ps                 +15 ps
shift    met                    met
======== ====================== ======================

The check of the constraints (``check_setup -verbose``) printed nothing in the flow mode. These figures have no
wires, no buffering and ideal clocks, so they show the structure of the paths, not the layout's slack.
