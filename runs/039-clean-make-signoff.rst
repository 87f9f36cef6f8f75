Clean make signoff of the rebuilt design
========================================

We cloned commit a07734b into an empty folder with an empty ``build/`` and ran
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` as one command. It
started at 11:05:44 UTC and stopped at 12:00:02 UTC (54 minutes). Synthesis,
the layout to GDS and both equivalence runs passed (EQUIVALENT for the
synthesized and for the placed netlist). The sign-off of ``lis`` then failed,
so make stopped there. The project's own checks on the routed netlist, the
ECO's layout and sign-off, and the hand-off views did not run.

::

    FAIL  crossings    7 of 8 items passed, 179 s
        fail synchroniser/u_ring_node.request: u_core_reset.reset_register to u_ring_node.u_core_reset_sync.first_stage:
        stage 1 of 2 (u_ring_node.u_core_reset_sync.first_stage) must feed one flip-flop of its own clock and nothing
        else, and feeds scan_out[7], u_ring_node.u_core_reset_sync.sync_out
    FAIL  electrical   7 of 13 items passed, 718 s
        fail slew/func/SS: 25 pins over; worst hold32809/A 0.4544 ns (at most 0.32), hold32778/A 0.4239 ns (at most 0.32)
        fail slew/shift/SS: 25 pins over; worst hold32809/A 0.4544 ns (at most 0.32), hold32778/A 0.4239 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 720 s
    PASS  clocks       16 of 16 items passed, 2682 s
    SIGNOFF FAIL lis (not signed off): 25 passed; failed: crossings, electrical

The clone stood outside the project's own folder, so the lock check found no
locked limits beside it and judged nothing. Every other check ran.

============================ ==========================
figure                       value (run 039)
============================ ==========================
setup at SS                  +40.9 ps
hold at FF, at SS            +13.2 ps, +41.0 ps
clock latency, skew          347 ps, 67 ps
port skew                    49.6 ps
clock slew (TT)              38.8 ps
power (workload, TT)         80.7 mW, 64.4 mW of macros
static IR drop               0.91%
wire                         1,093,000 um
============================ ==========================

The flow read +25.7 ps setup and +15.0 ps hold on the same layout, so after
run 037's fix the two agree within 1.8 ps on hold. Setup stays 15 ps
pessimistic in the flow.

Causes
------

- Crossings. Scan chain 7 (``ring_clk``) ends on the first stage of the ring
  domain's synchronizer of the core reset. The stitcher keeps first stages off
  chain ends, but it finds them by a search back from D through one gate, and
  this synchronizer's D has two (the test bypass and the reset). The floorplan
  check uses the same search, so it passed the chain. With the search at three
  gates the chains changed, the placement changed with them, and the repair
  stage left 324 router markers, so the change was taken back. The miss stays
  open.
- Electrical. 25 pins at SS are over the 320 ps slew limit, all at or near
  hold buffers that the repair stage added. The buffers were placed away from
  their nets, and their input wires are long. A second repair round that fixed
  slew after routing took the count to 3 on the changed placement above, but
  left router markers there too, and was taken back with it.

The layout that the committed flow builds now has the repair stage's 45 ps setup
aim of run 038, and was not judged by a whole sign-off.
