Clock trunk read tap by tap, and four other trees
=================================================

Run 038 left the clock trunk open: the tap nearest the root seemed padded
most below it, and that column launched the worst setup paths. This run reads
the signed-off layout of run 042 tap by tap with ``make clock-taps``
(``flow/clock_taps.tcl``, the flow's extraction and timer at SS), finds the
cause, and builds four other trees on the same placement. None was better,
so the flow and the signed-off layout stay as they were.

Reading
-------

The trunk hangs the front-end east tap straight off the root buffer, and the
bank 0 tap three buffers down. The register means under the six taps lie
within 22 ps of each other:

============ ============ ========== ======================= =========
tap          tap arrival  registers  register latency        mean
============ ============ ========== ======================= =========
bank0        201.9 ps     2,207      329.9 to 355.2 ps       338.4 ps
bank1        184.3 ps     2,338      332.3 to 357.5 ps       341.2 ps
front_west   166.8 ps     707        338.3 to 388.5 ps       360.3 ps
front_east   138.3 ps     2,779      341.4 to 378.6 ps       359.1 ps
bank2        179.0 ps     614        334.4 to 386.0 ps       350.1 ps
bank3        190.9 ps     2,694      331.6 to 348.9 ps       338.4 ps
============ ============ ========== ======================= =========

The worst paths, with the tap and the clock arrival at each end::

    slack  launch      arrival  capture     arrival  path
     49.2  front_east    381.7  front_east    188.0  u_dispatch.buffer_valid[0] -> u_dispatch.g_buffer[20].u_buffer_gate.u_icg/ENA
     59.3  front_west    398.4  front_west    394.3  u_predict.g_replica[0].u_low.u_macro/rdata_out[11] -> u_dispatch.bank_count[0][3]/D
     62.8  bank1         363.5  bank1         367.5  g_bank[1].u_bank.entry_valid[23] -> g_bank[1].u_bank.u_age.order[10]/D
     63.5  port              -  bank3         367.1  wku_tag[46] -> g_bank[2].u_bank.entry_ready[1]/D

Only the first kind is lost to the clock, and the loss lies below the clock
gate, not in the trunk. Each dispatch-buffer entry gates 86 registers, which
the placer spreads over 170 um of both front-end halves, since they feed the
payload macros of all four banks. The builder needs three levels to span
them, and it clocks the gate 211 to 219 ps before its last register, so the
gate's enable gets that much less of the cycle::

    u_dispatch.g_buffer\[21\].u_buffer_gate.u_icg  tap front_east  at 187.7,  86 loads over 168.1 um, last load 218.6 later
    u_resteer.g_port\[3\].u_port_gate.u_icg       tap bank2       at 196.9,  95 loads over 169.0 um, last load 217.5 later
    g_bank\[0\].u_bank.u_direct_gate.u_icg        tap front_west  at 169.6,  85 loads over 213.7 um, last load 226.9 later

The east front-end tap carries the deepest column, 2,779 registers and most of
these gated branches, so the builder hangs it nearest the root. That is what
the other columns get padded against, not a fault of the trunk.

At sign-off (run 042) the gate paths stand at +64.7 ps, behind the stride-table
read at +62.1 ps, and after the ECO at +42.9 ps, behind a bank-to-bank count at
+38.6 ps. A fix of the gated branches would therefore move neither verdict's
worst slack by more than about 3 ps.

Trials
------

Each trial took the placement of run 042 through the clock tree, routing, the
ECO stage and the final stage of the flow, at four threads. Figures are the
flow's, at SS for setup and latency and at FF for hold.

=============================================== ========= ========== ============ ========= =================== ==============================
tree                                            CTS setup global     routed setup routed    routed latency      worst routed path
                                                          route      / FF hold    cells     (mean, range)
=============================================== ========= ========== ============ ========= =================== ==============================
builder's trunk, taps at column middles (042)   +54.0     +10.2/+6.7 +49.2/+6.7   86,911    346.0, 329.9-388.5  dispatch-buffer gate enable
own trunk, root and one buffer per half (043a)  +56.4     +17.6/+0.4 +47.0/+9.1   88,483    400.4, 371.4-455.0  ``wku_tag`` into bank 0
stride-table gates at their pins (043b)         +25.2     +6.6/-1.1  +46.0/+13.5  87,738    379.1, 356.9-462.9  ``wku_tag`` into the buffer
a gate copy for each column of its loads (043c) +42.3     +1.3/-13.2 +46.9/+16.1  88,192    392.0, 373.9-428.7  ``wku_tag`` into bank 0
taps at their sinks' centre (043d)              +56.5     -27.7/-8.1 +45.7/+9.2   88,350    369.3, 342.1-420.9  ``wku_tag`` into bank 2
=============================================== ========= ========== ============ ========= =================== ==============================

- 043a balanced the trunk: the taps arrived within 201 to 211 ps at the tree
  stage, against 141 to 210 ps. The builder then padded every other column up
  to the east front end's depth, and the routed tree came out 54 ps longer.
- 043b moved the 16 stride-table gates into their replica's channel, beside
  the clock pins. The builder still put each gate's one buffer outside the
  channel, whose region is closed to it, 34 to 37 um from the pin, so the
  branch still ran out and back. A first try without the region's membership
  was moved out again by the legalizer, since the pins lie in the macro halo.
- 043c copied each gate once for every column that holds its loads (106
  copies, a layout change that equivalence would have to prove). The worst
  gate's lead fell from 219 to 161 ps, and the gate paths left the top of the
  list, but the tree came out 46 ps longer.
- 043d put each tap at the centre of the sinks of its column, up to 22 um from
  the column middle (front end west).

Every tree other than the builder's own lengthened the routed tree by 23 to
54 ps, and the wakeup tag paths then led at +45.7 to +47.0 ps (+63.5 ps in
run 042). Their budget counts from the mean register arrival, and the ready
registers of the entries arrived nearer that mean in the longer trees. Every
trial read more hold at FF than run 042 (+9.1 to +16.1 ps against +6.7 ps),
043c most.

Outcome
-------

The trunk stays the builder's, with the taps at the column middles, and the
stride-table gates stay outside the channels. The early clocking of gates
whose registers spread over both front-end halves remains a known weakness of
the layout. It costs about 190 ps of enable time on the dispatch-buffer gates
and does not set the worst slack at either sign-off.

Not run here: sign-off of any trial layout. The figures are the flow's, whose
setup reads about 13 ps below sign-off's on this design (run 042: +49.2 ps
against +62.1 ps).
