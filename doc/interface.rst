Interface of the load issue scheduler
=====================================

The block ``lis`` takes decoded loads from rename, steers each to one of the
four L1 data banks by prediction, holds it in that bank's sub-queue until its
base register is ready, and issues the oldest ready load of each bank to that
bank's load pipe. The load pipes return every load's AGU result with the issue
word that was sent. A load whose address lies in another bank is re-steered
into the right sub-queue, issued again and used to train the predictor.

This note gives what is seen at the ports and registers. The plan with its
floorplan, clocking and derived sizes is in the *Load issue scheduler
specification*.

Conventions
-----------

- Cycle ``n`` of a clock is the period that ends with its rising edge ``n``.
  An input "in cycle n" is sampled at edge ``n``. An output "in cycle n" is
  launched at edge ``n-1`` and sampled by the receiver at edge ``n``.
- Every output comes straight from a register. Every bus below is a flat
  packed vector. Field ``f`` of slot or port ``i`` with width ``w`` sits at
  ``[w*i + w-1 : w*i]``.
- Bank ``b`` is address bits ``[7:6]`` of the load (64-byte lines interleaved
  over four banks). Issue port ``b`` and AGU result port ``b`` belong to
  bank ``b``.
- ``QUEUE_DEPTH`` is the number of entries in each sub-queue. It is a
  parameter of ``lis`` and its value is fixed by the specification.

Clocks, resets and test
-----------------------

========== ====== ==========================================================
port       dir    meaning
========== ====== ==========================================================
core_clk   in     core clock, 800 MHz in mode ``func``, 100 MHz in ``shift``
core_rst_n in     reset of the core domain, active low, asynchronous at the port
ring_clk   in     register-ring clock, 100 MHz, asynchronous to ``core_clk``
ring_rst_n in     reset of the ring domain, active low, asynchronous at the port
scan_en    in     scan shift enable, 0 in functional operation
test_mode  in     1 under test: reset synchronizers are bypassed
scan_in    in     [7:0] scan chain inputs (chains 0 to 6 on ``core_clk``, 7 on ``ring_clk``)
scan_out   out    [7:0] scan chain outputs (0 in the RTL, driven by the chains after scan insertion)
========== ====== ==========================================================

``ring_clk`` may stop while the station holds no request and both resets are
high.

Dispatch (north edge)
---------------------

Rename presents up to four loads a cycle, one in each slot. Slot 0 is the
oldest of a group, and the group is older than every later group. Any subset
of slots may be valid. Each valid slot uses one credit.

================ ===== ===================================================
port             width meaning (per slot, four slots)
================ ===== ===================================================
dsp_valid        4     the slot holds a load
dsp_lqi          4x7   load-queue index, returned on ``iss_`` unchanged
dsp_pc           4x46  PC[47:2] of the load
dsp_base_arch    4x5   architectural number of the base register
dsp_base_tag     4x8   physical tag of the base register
dsp_base_ready   4x1   the base register is ready
dsp_disp         4x12  displacement, two's complement
dsp_dst_tag      4x8   physical tag of the destination
dsp_size         4x2   access size, 1, 2, 4 or 8 bytes as 0 to 3
dsp_signed       4x1   sign-extending load
================ ===== ===================================================

Wakeup (north edge)
-------------------

================ ===== ===================================================
port             width meaning
================ ===== ===================================================
wku_valid        6     broadcast ``k`` is valid
wku_tag          6x8   physical tag that has become ready
================ ===== ===================================================

Wakeup contract with rename and the integer scheduler:

- ``dsp_base_ready`` covers every broadcast before the dispatch cycle. The
  block covers broadcasts from the dispatch cycle on, in the dispatch pipe,
  the dispatch buffer and the sub-queues.
- Every tag that a waiting load names is broadcast once, before the tag is
  reallocated. This holds for a producer that is squashed too: the integer
  scheduler broadcasts its tag when it drops it. The block has no flush, so a
  squashed load still issues, and the load-store unit keeps its load-queue
  index allocated until that load's last AGU result has been returned (a
  re-steered load returns two).

Credits (north edge)
--------------------

================ ===== ===================================================
port             width meaning
================ ===== ===================================================
crd_count        3     credits returned in this cycle, 0 to 4
================ ===== ===================================================

The pool is 24 credits, and covers loads from the dispatch port until they
enter a sub-queue (the dispatch pipe and the dispatch buffer). Rename starts
from zero credits after reset, and the block returns the whole pool, four a
cycle, in cycles ``E+4`` to ``E+9`` (see Resets). A credit falls due in the
cycle in which its load enters a sub-queue, and is returned on ``crd_count``
in the next cycle or later. Due credits that exceed four in one cycle wait in
a pending-credit counter and are returned at up to four a cycle, oldest first.
Over any run, the credits returned equal 24 plus the loads that have entered
sub-queues. Rename must never present more valid slots than it holds credits;
the block's behaviour is then undefined.

Issue (south edge)
------------------

================ ===== ===================================================
port             width meaning
================ ===== ===================================================
iss_valid        4     port ``b`` issues a load of bank ``b``
iss_word         4x85  the issue word below
================ ===== ===================================================

Issue word, 85 bits:

======== ============== ===================================================
bits     field          meaning
======== ============== ===================================================
6:0      lqi            load-queue index
14:7     base_tag       physical tag of the base register
26:15    disp           displacement
34:27    dst_tag        physical tag of the destination
36:35    size           access size
37       signed         sign-extending load
45:38    st_index       stride-table index of the prediction
55:46    st_tag         stride-table tag of the load's PC
56       st_hit         the stride table held the PC at prediction
66:57    st_last        prediction-time last address, bits [9:0]
76:67    st_stride      prediction-time stride, bits [9:0]
78:77    st_conf        prediction-time confidence, 0 to 3
83:79    base_arch      architectural number of the base register
84       replay         the load was re-steered, and this is its second issue
======== ============== ===================================================

Bits 37:0 come from dispatch unchanged. Bits 84:38 are the training context,
which the block writes at prediction and reads back from the AGU result.
``st_last``, ``st_stride`` and ``st_conf`` are 0 when ``st_hit`` is 0.

AGU results (south edge)
------------------------

================ ===== ===================================================
port             width meaning
================ ===== ===================================================
agu_valid        4     port ``b`` returns the AGU result of a load issued on ``iss_`` port ``b``
agu_addr         4x10  address bits [9:0] of the load
agu_word         4x85  the issue word exactly as it was sent
================ ===== ===================================================

The load pipe of bank ``b`` returns exactly one result for each load issued on
port ``b``, in issue order. The design assumes a load pipe latency ``L`` of 3
cycles: a load on ``iss_`` in cycle ``n`` returns on ``agu_`` in cycle
``n+3``. A longer or varying latency is correct but lowers throughput, and a
latency under 1 cycle is not allowed.

Register ring (west edge)
-------------------------

================== ===== =================================================
port               width meaning
================== ===== =================================================
ring_in_valid      1     a message arrives in this ``ring_clk`` cycle
ring_in_kind       2     0 read request, 1 write request, 2 reply, 3 error reply
ring_in_station    7     hops left to the addressed station
ring_in_addr       8     register address
ring_in_data       32    write data, or reply data
ring_out_valid     1     a message leaves in this ``ring_clk`` cycle
ring_out_kind      2     as ``ring_in_kind``
ring_out_station   7     as ``ring_in_station``
ring_out_addr      8     as ``ring_in_addr``
ring_out_data      32    as ``ring_in_data``
================== ===== =================================================

Each of the 128 cores has one station, and every station is the same block,
so stations are addressed relatively:

- A request (kind 0 or 1) with station 0 is for this station. A request with
  another station number is forwarded on ``ring_out_`` in the next cycle, with
  the station number reduced by one.
- Replies (kind 2 and 3) are forwarded unchanged in the next cycle.
- A request for this station is carried to the CSRs in the core domain and
  its reply leaves on ``ring_out_`` with station 0, the request's address, and
  the read data (a read) or the request's data (a write). A forwarded message
  always has priority, and a reply waits in the station for the first cycle
  in which nothing is forwarded.
- The ring carries one request at a time. The master sends the next request
  only after the reply to the last one, or after a time-out of more than
  ``16 + N`` ring cycles for a ring of ``N`` stations. The reply leaves the
  station at most 16 ring cycles after its request arrived, while nothing is
  forwarded, if ``core_clk`` runs at 100 MHz or more.
- A request for this station that arrives while the station still holds one
  is dropped without a reply. The station holds a request from its arrival
  until its reply leaves, and takes a request that arrives in any later
  cycle.
- A request for this station while the core domain is in reset gets an error
  reply. So does a read or write of an address that the map below lacks, and a
  write of a read-only register. An error reply carries the request's own
  address and data.
- While the ring domain is in reset, ``ring_out_valid`` is 0 and every
  arriving message is dropped.

Registers
---------

Registers are 32 bits, in the core domain, and keep their values over a ring
reset. A core reset sets the values below.

======= ============ ==== ========= =========================================
address name         kind reset     meaning
======= ============ ==== ========= =========================================
0x00    CTRL         rw   0x3       bit 0 PREDICT_EN: train the predictor tables.
                                    bit 1 STEER_EN: steer by prediction.
                                    bit 2 BASE_OFF: skip rule 3 of the bank choice (``lis_900_eco`` only).
                                    Bits 31:3 are reserved.
0x01    THRESHOLD    rw   0x2       bits 1:0: least stride confidence for a stride prediction. Other bits read 0.
0x02    SNAPSHOT     w    .         a write copies every counter into its snapshot; with data bit 0 set it also clears the counters. Reads return 0.
0x10    DISPATCHED   r    0         loads taken on ``dsp_``
0x11    ISSUED0      r    0         loads issued on ``iss_`` port 0, replays included
0x12    ISSUED1      r    0         port 1
0x13    ISSUED2      r    0         port 2
0x14    ISSUED3      r    0         port 3
0x15    RESTEERED    r    0         AGU results that re-steered a load
0x16    TRAINDROP    r    0         stride-table updates dropped by the two-a-cycle limit or a collision
0x17    BUFFULL      r    0         cycles in which the dispatch buffer held 24 loads
0x18    RESSTALL     r    0         cycles in which the reserve rule held back the age pick of some bank, also where a re-steer was issued there directly instead
======= ============ ==== ========= =========================================

Counters count every core cycle, 32 bits, wrapping. A counter counts each event
a fixed number of core cycles, at most four, after the event is on its port. A
read of a counter returns its snapshot, so all counters read after one SNAPSHOT
write belong to the same cycle. A SNAPSHOT write captures each counter's value
before that cycle's events; with clear, the counter restarts at that cycle's
events, so no event is lost.

BASE_OFF is release 1.2's change and exists only in the patched design
``lis_900_eco``. In ``lis``, ``lis_eco``, ``lis_900`` and ``lis_900_spares``
bit 2 reads 0 and a write to it has no effect. Its reset value is 0, so
software that writes 0x3 to CTRL gets the steering of the earlier releases at
every level. Bits 31:3 of CTRL are reserved. Software must write them as 0.
They read 0, and a write to them has no effect.

A CTRL write reaches the bank choice from one dispatch cycle on, the same for
STEER_EN and BASE_OFF. The ring bounds that cycle:

- A load on ``dsp_`` before the write request arrives at the station sees the
  old value of both bits.
- A load on ``dsp_`` after the reply has left the station sees the new value
  of both bits.
- A load in between sees the old or the new value of both bits, never
  STEER_EN of one value and BASE_OFF of the other.

Here a load is before the request when its core cycle ends at or before the
``ring_clk`` edge that samples the request on ``ring_in_``, and after the
reply when its core cycle begins at or after the ``ring_clk`` edge that ends
the reply's cycle on ``ring_out_``.

A THRESHOLD write reaches the bank choice in the same way, from one dispatch
cycle within the same bound.

Prediction
----------

With ``p`` = ``dsp_pc`` (``p[0]`` is PC bit 2), the stride-table index is
``p[7:0] ^ p[15:8]`` and its tag is ``p[25:16] ^ p[35:26] ^ p[45:36]``. A
stride-table entry holds a tag, the last address bits [9:0], a stride of 10
bits and a 2-bit confidence. The base-value table holds, for each of the 32
architectural registers, the last base value with a valid bit. Only bits
[7:0] of a base value reach a bank choice, so only those are kept. All
valid bits are 0 after a core reset.

The bank of slot ``s`` is chosen as follows, in this order:

1. STEER_EN is 0: bank ``s``.
2. The entry at the index is valid, its tag matches (a hit), and its
   confidence is at least THRESHOLD: bits [7:6] of last + stride.
3. BASE_OFF is 0 and the base-value entry of ``dsp_base_arch`` is valid:
   bits [7:6] of the base value plus the sign-extended displacement.
4. Otherwise bank ``s``.

In every level but ``lis_900_eco`` BASE_OFF reads 0 (see Registers), and
rule 3 applies whenever the base-value entry is valid. With BASE_OFF at 1 a
load without a confident stride hit goes to bank ``s``, and with STEER_EN at 0
the bit has no effect. BASE_OFF takes no part in training, which follows
PREDICT_EN alone. The bank choice is made once for each load, in its dispatch
pipe, so a CTRL write does not change the bank of a load already in the
dispatch buffer or a sub-queue.

Training uses each AGU result whose ``replay`` bit is 0, while PREDICT_EN is 1:

- Base value: entry ``base_arch`` gets ``agu_addr - disp`` (bits [9:0]) and
  becomes valid.
- Stride table, on a hit: the new stride is ``agu_addr - st_last``. If it
  equals ``st_stride`` the confidence rises by one (at most 3), else it
  becomes 0. The entry gets the load's tag, ``agu_addr``, the new stride and
  the confidence.
- Stride table, on a miss: the entry is allocated with the load's tag,
  ``agu_addr``, stride 0 and confidence 0.
- Training writes the same row of all four replicas. At most two stride
  updates are made a cycle, one in each half of the table (index bit 7); of
  several in one half, the lowest AGU port wins, and the others are dropped
  and counted in TRAINDROP. Of several base-value updates of one register in
  one cycle, the lowest AGU port wins.
- An update from an AGU result in cycle ``t`` is seen by every load on
  ``dsp_`` in cycle ``t+4`` or later. Loads in cycles ``t`` to ``t+3`` see the
  old or the new value.
- Prediction works on the tables as they are written. Several instances of
  one PC in flight all read the same entry, so each predicts last + stride
  from the last trained instance. Predictor accuracy is not a target.

PREDICT_EN acts on training within the bound of a CTRL write (see Registers),
with AGU results on ``agu_`` in place of loads on ``dsp_``.

Timing of one load
------------------

Without contention (empty sub-queue, no other loads in flight for its bank):

- A load on ``dsp_`` in cycle ``t`` with ``dsp_base_ready`` 1 is on ``iss_``
  in cycle ``t+6``.
- If instead its base tag is broadcast in cycle ``W`` (``W`` at least ``t``), it
  is on ``iss_`` in cycle ``max(t+6, W+3)``, except for ``W = t+3``, its insert
  cycle, which gives ``t+7``. In general a broadcast in cycle ``W`` lets a load
  that already waits in a sub-queue be selected in ``W+1``, and a load that is
  inserted in ``W`` be selected in ``W+2``.
- A load whose AGU result in cycle ``t`` names another bank ``c`` (a
  re-steer) is on ``iss_`` port ``c`` in cycle ``t+3``, with ``replay`` set.

A selected load is on ``iss_`` two cycles after its select cycle.

Ordering and arbitration
------------------------

- Each bank issues at most one load a cycle. Among its ready entries it
  selects the oldest.
- Re-steers are always taken, and are never delayed by dispatch. At most three
  arrive at one bank in a cycle. The one from the lowest AGU port is issued
  directly in the next cycle's select, ahead of the age pick. The others are
  inserted as older than every entry of the bank, lowest port first, and are
  ready.
- While re-steers for a bank arrive in every cycle, the bank issues only
  re-steers, and its other ready loads wait until that stream has ended and the
  inserted re-steers have issued. Nothing else bounds this wait.
- A bank takes at most two inserts a cycle, and a re-steer issued directly
  takes none of them. Re-steers are inserted first, and dispatch fills what
  remains with its oldest loads for that bank.
- Loads enter a bank in dispatch order (by group, then by slot). A load that
  cannot enter waits in the dispatch buffer, and no younger load for the same
  bank enters ahead of it.
- A replay always issues. A load's second issue never re-steers again, and its
  AGU result does not train.
- Reserve: every bank keeps a free entry for each non-replay load issued by
  another bank whose AGU result has not yet been taken. A non-replay issue from
  a bank waits while another bank lacks that room, and such a cycle is counted
  in RESSTALL. Dispatch enters a bank only while the bank's registered free
  count, less the loads that dispatch inserts there in the same cycle, stays at
  or above ``R``, so that a bank full of waiting loads does not stop the others.
  Re-steers inserted in the same cycle are not counted against the floor, so a
  dispatched load can enter beside a re-steer at ``R`` + 1 free entries and
  leave ``R`` - 1. The specification gives ``R`` and the exact rule.

Resets
------

Each reset is synchronized into its own domain by two flip-flops, and acts
synchronously there. With ``test_mode`` at 1 the synchronizers are bypassed.

Let ``A`` be the first rising edge of a domain's clock at which the first stage
of its reset synchronizer samples the reset port low. The domain is in reset
from edge ``A+3``. Its outputs are 0 from cycle ``A+4``, and it ignores its
inputs from cycle ``A+3``.

Let ``E`` be the first rising edge of ``core_clk`` at which the first stage
of the core reset synchronizer samples ``core_rst_n`` high.

- Up to cycle ``E+2`` the block ignores ``dsp_``, ``wku_`` and ``agu_``, and
  all its outputs in the core domain are 0. From cycle ``E+3`` it takes every
  input.
- ``crd_count`` is 4 in cycles ``E+4`` to ``E+9``. Rename must be out of reset
  and counting credits by cycle ``E+4``, which is 4 ``core_clk`` cycles after
  ``core_rst_n`` is released at the port.
- A core reset empties the dispatch pipe, the dispatch buffer, the
  sub-queues and the in-flight counts, clears the predictor's valid bits,
  resets the registers and counters, and drops a ring request in progress: the
  station answers it with an error reply, and a write is made once or not at
  all. After a core reset, rename and the load-store unit are expected to have
  been reset too, since loads in flight are lost.
- A ring reset clears the station. A request in progress is abandoned without
  a reply, and its write is made once or not at all. Registers and counters
  keep their values.
- ``core_rst_n`` must stay low for at least 8 ``core_clk`` cycles and at
  least 4 ``ring_clk`` cycles, so that the station sees the core reset.
  ``ring_rst_n`` must stay low for at least 4 ``ring_clk`` cycles and at least
  8 ``core_clk`` cycles, so that the register side of the crossing has
  returned to idle. Both may be low together, in any order.
- Let ``F`` be the first rising edge of ``ring_clk`` at which the first stage
  of the ring reset synchronizer samples ``ring_rst_n`` high. Up to cycle
  ``F+2`` the station drops every arriving message and ``ring_out_valid`` is 0.
  From cycle ``F+3`` it takes messages.
- The station sees the core reset through a two-flop synchronizer on the
  core domain's synchronized reset. A request for this station that arrives
  while that synchronizer shows the reset gets an error reply. The error window
  begins at most 4 ``core_clk`` cycles plus 4 ``ring_clk`` cycles after
  ``core_rst_n`` falls, and ends up to three ``ring_clk`` cycles after the core
  domain leaves reset at edge ``E+3``. A request still held by the register
  side when the core reset arrives is answered with an error and makes no
  write, unless its acknowledge had already been sent.

With ``test_mode`` at 1, ``A+3`` is the first edge of the domain's clock that
samples its reset port low, ``E+3`` the first ``core_clk`` edge that samples
``core_rst_n`` high, and ``F+3`` the first ``ring_clk`` edge that samples
``ring_rst_n`` high. The cycles above then hold as written.

Requests that meet
------------------

================================================ ==========================================
case                                             outcome
================================================ ==========================================
two inserts into one bank in one cycle           both enter, one into each payload macro
three re-steers into one bank in one cycle       one issues directly, two are inserted
re-steers and dispatch for one bank in one cycle re-steers first, dispatch takes what remains of the two inserts
stride-table read and training write of one row  the read returns the written entry
two trainings of one stride-table index          the lowest AGU port wins, the other is dropped and counted
two stride updates in one half of the table      the lowest AGU port wins, the other is dropped and counted
base-value read and update of one register       the read returns the old value
two base-value updates of one register           the lowest AGU port wins
register write while its counter counts          counters are read-only; a write gets an error reply
SNAPSHOT with clear while counters count         the snapshot holds the value before that cycle's events; the counter restarts at them
ring request while the core domain is in reset   error reply
ring request while the ring domain is in reset   dropped, no reply
reply ready while a message passes               the message is forwarded, the reply waits
second request for the station while one is held dropped, no reply
CTRL write while loads are dispatched            STEER_EN and BASE_OFF act from one dispatch cycle, within the ring's bound (see Registers)
================================================ ==========================================
