.. ============================================================================
.. interface.rst : ports, words, registers and ordering of the CCU
.. ============================================================================

=====================================
Manihiki-CCU interface specification
=====================================

1 Overview
==========

Manihiki-CCU paces fabric requests for the 4,096 virtual output queues of one
switch ingress pipe. It takes latency returns from the traffic manager, keeps a
moving average of fabric delay for each queue, adjusts each queue's pacing
interval by additive increase and multiplicative decrease (AIMD) against a
per-class delay target, and releases paced requests from a 1,024-slot rate
wheel. The level is ``ccu``. ``RELEASE_LANES`` (L) sets the number of request
lanes and wheel lanes and is 2.

A queue number q is {port[8:0], class[2:0]}, so its class is q[2:0]. Its record
lives in state bank q[3:0] ^ q[7:4] ^ q[11:8] at word q[11:4].

2 Ports
=======

The ports are listed below. Every port is a scalar or packed vector. Inputs are
sampled and outputs launched on the rising edge of the clock shown. A word on a
request lane stays valid and unchanged until the lane takes it.

===========  ===  =====  =======  ==========================================
Port         Dir  Width  Clock    Function
===========  ===  =====  =======  ==========================================
clk          in   1               Core clock, 850 MHz
rst_n        in   1      async    Core reset, active low
ret_valid    in   2      clk      Return record valid, one bit per lane
ret_data     in   128    clk      Lane 0 in [63:0], lane 1 in [127:64]
ret_credit   out  2      clk      One-cycle pulse returns one credit of a lane
enq_valid    in   1      clk      Enqueue event valid
enq_ready    out  1      clk      Enqueue event accepted when both are high
enq_data     in   32     clk      Enqueue event
req_valid    out  L      clk      Request or response valid, per lane
req_ready    in   L      clk      Lane accepts when both are high
req_data     out  32L    clk      Lane i in [32i+31:32i]
ts_clk       in   1               Time-sync clock, 312.5 MHz, asynchronous
ts_rst_n     in   1      async    Time-sync reset, active low
ts_time      in   24     ts_clk   Gray-coded time, one count per ts_clk cycle
scan_en      in   1               Scan shift enable, 0 in functional mode
test_mode    in   1               Static test mode, bypasses reset synchronizers
scan_in      in   16              Scan chain inputs
scan_out     out  16              Scan chain outputs
===========  ===  =====  =======  ==========================================

3 Words
=======

3.1 Return records
------------------

A return record is 64 bits. Its type is in [63:62].

====  =========  =======================================================
Type  Name       Action
====  =========  =======================================================
00    null       Dropped without a count
01    latency    Updates the average delay of its queue
10    config     Register read or write, answered on the request lanes
11    reserved   Dropped and counted in CNT_RESERVED
====  =========  =======================================================

The latency record carries the following fields.

=========  ====================================================
Bits       Field
=========  ====================================================
[61:50]    Queue
[49:26]    Send stamp, ts counts
[25:2]     Egress arrival stamp, ts counts
[1:0]      Zero, ignored
=========  ====================================================

The config record carries the following fields. Other bits are ignored.

=========  ====================================================
Bits       Field
=========  ====================================================
[61]       1 for a write, 0 for a read
[60:48]    Register address
[15:0]     Write data
=========  ====================================================

3.2 Enqueue events
------------------

=========  ====================================================
Bits       Field
=========  ====================================================
[31:30]    Kind: 01 mark active, 10 mark idle, others dropped
           and counted in CNT_ENQ_DROP
[29:12]    Ignored
[11:0]     Queue
=========  ====================================================

3.3 Request lane words
----------------------

A paced request and a config response share the request lanes. A paced request
carries the following fields.

=========  ====================================================
Bits       Field
=========  ====================================================
[31:30]    01
[29:18]    Queue
[17:10]    Count, 1 to 63
[9:6]      Lateness in slots, 0 to 15
[5:0]      Zero
=========  ====================================================

A config response carries the following fields.

=========  ====================================================
Bits       Field
=========  ====================================================
[31:30]    10
[29]       1 for a write acknowledge, 0 for a read
[28:16]    Register address
[15:0]     Register value after the access
=========  ====================================================

4 Credit link
=============

Each return lane has 8 credits, held by the traffic manager. The traffic
manager sends a record only while it holds a credit of that lane, and the CCU
pulses ret_credit for one cycle each time an entry of that lane's intake FIFO
frees. The traffic manager clears its credit counters on rst_n. After a core
reset and the initialization sweep, the CCU pulses ret_credit on each lane in 8
consecutive cycles. A record that arrives with no credit outstanding is a
protocol error and is dropped.

A null, reserved or stale record captured in cycle t returns its credit in
cycle t + 2, and a record handed to its intake lane at once returns it in
t + 3. Two credits freed in one cycle leave on consecutive cycles. Config
records wait in the intake while the response FIFO (8 entries) is full, and
hold the returns behind them on their lane. Null, reserved and stale records
are dropped at capture, also behind config records that wait.

Enqueue events pass through a 4-entry FIFO. enq_ready is low while that FIFO
cannot take a transfer. An event goes to an intake lane that has no return to
offer in that cycle, and one that has waited 8 cycles takes lane 0 ahead of
its return, so under saturated returns events flow at one per 9 cycles.

5 Registers
===========

5.1 Map
-------

The registers are reached by config records. A read returns the value shown
below, zero-extended to 16 bits, and an unlisted address reads as zero. A
write stores the low bits of its data that the register holds. A write to an
unlisted address, or to a read-only field, changes nothing and is still
acknowledged.

===========  ==================  ====  =========  ===================================
Address      Name                Bits  Reset      Function
===========  ==================  ====  =========  ===================================
8c + 0       TARGET[c]           16    0x0640     Delay target, 12.4 ts counts
8c + 1       WEIGHT[c]           4     3          EWMA weight shift w
8c + 2       ADD_STEP[c]         8     16         Additive step a
8c + 3       DEC_GAIN[c]         8     16         Decrease gain g
8c + 4       BURST[c]            6     8          Token bucket depth
8c + 5       IMIN[c]             16    0x0080     Minimum interval, 12.4 slots
8c + 6       IMAX[c]             16    0xFFFF     Maximum interval, 12.4 slots
0x040        RATE_CTRL           16    0x0021     See below (0xF021 in stepping 2)
0x041        STALE_LIMIT         16    0xFFFF     Oldest usable return, ts counts
0x042        STATUS              3     0          See below
0x043        CNT_RESERVED        16    0          Reserved-type records dropped
0x044        CNT_STALE           16    0          Stale returns dropped
0x045        CNT_PARITY          16    0          Records read with bad parity
0x046        CNT_ENQ_DROP        16    0          Enqueue events of other kinds
0x047        CNT_DEFER           16    0          Releases deferred
0x048        TIME_LO             16    0          Time [15:0], read only
0x049        TIME_HI             8     0          Time [23:16], read only
0x04A        SLOT_NOW            14    0          Slot counter N, read only
0x04F        ID                  16    0xCC01     Block identifier, read only
===========  ==================  ====  =========  ===================================

c is the class, 0 to 7, so the class registers fill 0x000 to 0x03F and
addresses 8c + 7 are unlisted.

RATE_CTRL holds the following fields. LATE_SLOTS exists in the second stepping
only (section 10). In the base stepping bits [15:12] are reserved.

=========  ================  =====  ==========================================
Bits       Field             Reset  Function
=========  ================  =====  ==========================================
[0]        AIMD_EN           1      Interval adjustment enabled
[7:4]      SLOT_CYCLES       2      Core cycles per slot, 1 to 15
[15:12]    LATE_SLOTS        15     Lateness above which a waiting wheel
                                    operation marks its bank, which then
                                    takes intake operations in one cycle
                                    of four (second stepping). Reserved
                                    in the base: reads as zero, and written
                                    values are ignored.
=========  ================  =====  ==========================================

Other bits read as zero. A write of 0 to SLOT_CYCLES stores 1.

STATUS holds the following fields.

=========  ================  ==========================================
Bits       Field             Function
=========  ================  ==========================================
[0]        PARITY_ERR        Sticky, set by a parity error, cleared by
                             writing 1
[1]        TS_RUNNING        Time sync running, read only
[2]        READY             Initialization sweep done, read only
=========  ================  ==========================================

Each counter saturates at 0xFFFF and is cleared by any write. An event in the
cycle of the clearing write may or may not be counted. A response shows the
register in the cycle after its access. Events are counted when they occur,
so the acknowledge of a clearing write can include events of records that
arrived after it.

5.2 Legal ranges
----------------

The rate law is defined for the register values below. Other values give an
unspecified rate but never lose or double a queue.

==============  =========================================
Register        Legal values
==============  =========================================
WEIGHT          0 to 8; larger values act as 8
BURST           1 to 63; 0 stops requests of that class
IMIN            0x0080 (8 slots) to IMAX
IMAX            IMIN to 0xFFFF
ADD_STEP        0 to 255
DEC_GAIN        0 to 255
TARGET          0 to 0xFFFF
SLOT_CYCLES     1 to 15
==============  =========================================

Two visits of one queue lie at least 15 cycles apart at SLOT_CYCLES 1. The
reinsert of a visit granted at slot counter N enters the insert search 8
cycles after the grant, when the first insertable slot lies 7 slots ahead,
so the next visit is granted at N + 15 at the earliest. An interval shorter
than 15 slots (I below 0x00F0) at SLOT_CYCLES 1 lets NE fall behind until
the clamp of section 6.6, and each visit then adds one token, so the queue
gets one request of count 1 in 15 cycles. At SLOT_CYCLES 2 the shortest
spacing is 16 cycles, which is 8 slots.

6 Operation
===========

6.1 Time
--------

ts_time is registered in the ts_clk domain, passes to clk through a two-stage
synchronizer on each bit, is converted from Gray to binary and is registered
on clk. The result is the time T (24 bits) used by the stale check and shown
in TIME_LO and TIME_HI. A TS_RUNNING flag rises two ts_clk cycles after the
first capture that follows the end of a time-sync reset and reaches clk the
same way. A change of either ts_clk register is therefore seen by the core
from the third rising clk edge after it, or the fourth when the first
synchronizer stage misses that edge.

6.2 Returns
-----------

For a latency record, the sample is the arrival stamp minus the send stamp,
modulo 2^24, saturated at 4,095 counts, and taken as 12.4 fixed point (the
count shifted left by 4). The return is stale when TS_RUNNING is 1 and T minus
the arrival stamp, modulo 2^24, exceeds STALE_LIMIT. A stale return is dropped
and counted in CNT_STALE. Otherwise the average A of its queue becomes

    A = A + ((sample - A) >>> w)

with w = min(WEIGHT[c], 8) and an arithmetic shift (rounding towards minus
infinity). Returns change no other field, except that a return brings up a
drifted NE (section 6.6).

6.3 Records
-----------

Each queue has one 64-bit record.

=========  ================================================================
Bits       Field
=========  ================================================================
[15:0]     Average delay A, 12.4 ts counts
[31:16]    Interval I, 12.4 slots
[49:32]    Next eligible time NE, 14.4 slots, modulo 16,384 slots
[55:50]    Tokens, 0 to 63
[58:56]    Active, three copies
[61:59]    Scheduled, three copies
[62]       Parked P, one copy
[63]       Even parity over [62:0]
=========  ================================================================

After a core reset every record is written with A = 0, I = 0x0400 (64 slots),
NE = 0, tokens 0, and active, scheduled and P clear. Active and scheduled are
always read by majority vote of their three copies.

When a record is read with bad parity, CNT_PARITY counts it and
STATUS.PARITY_ERR is set, and the operation continues on the default record
with active and scheduled taken by majority vote. A read whose data is
replaced by a forwarded result may or may not be counted. What the operation
then writes depends on its kind, as listed below, with N the slot counter of
the operation (section 6.6 for a visit, the compute cycle for an intake
operation, the compare of the peek for a wake).

==================  ==========================================================
Operation           Record written after a read with bad parity
==================  ==========================================================
Visit               NE is taken as four slots before the slot counter at the
                    read, so the visit is eligible, and the visit proceeds and
                    writes P from its own decision
Return              The average is updated from the default, P is set and NE
                    is set to (N + 1,536) * 16, so the target lies 1,536
                    slots after N
Mark-active event   Active and scheduled are set, P and NE as for a return,
                    and the queue is not inserted
Mark-idle event     Active is cleared, P and NE as for a return
Wake                P is set and NE is (16 * floor(N / 16) + 1,536) * 16,
                    so the target lies 1,521 to 1,536 slots after N, and
                    the queue is not inserted
==================  ==========================================================

A queue that was in the wheel when one of the last four operations parked its
record finds its target far at its next visit and parks there, and a queue
that was parked is woken by the sweep once its new target is within 512
slots. A single flipped bit, P included, therefore neither loses nor doubles
a queue. It delays the queue by up to about 1,536 slots. This holds while the
entry of a queue in the wheel is visited within 1,024 slots of the parking
write, which a release deferred again and again for that long would break.

6.4 Enqueue events
------------------

A mark-active event sets active. If the queue is not scheduled, it also sets
scheduled, writes P = 0, sets NE to N (the slot counter in the event's compute
cycle, as 14.4), and inserts the queue into the wheel at the first insertable
slot with lateness 0. A parked queue is scheduled, so a mark-active event
leaves it parked. A mark-idle event clears active. A queue that is active but
unscheduled cannot occur. Both events bring up a drifted NE as a return does
(section 6.6).

6.5 Slots and the wheel
-----------------------

The slot counter N is 14 bits wide and advances every SLOT_CYCLES core cycles.
The wheel holds 1,024 slots of up to four entries, each a queue and a carried
lateness. Slot s is the wheel position N mod 1,024 reached when N = s. A slot
comes due in the cycle in which N first equals it. The release pointer takes
due slots in order, as fast as the wheel lanes accept entries, and takes two
slots of one group of 16 in a cycle when the lead counter three cycles ahead
of N has reached both, so that a pointer held back by a full slot catches
up. N stops while the pointer trails it by 64 slots or more, so the wheel
never laps itself. While the slot at the head of the release is late and
the pointer trails the lead counter by 4 slots or more, the lanes also take
the entries of the next slot once it has come due.

A release reads and clears its slot when the slot's entries are fetched,
three cycles before the slot comes due. The entries then wait in the wheel and
the wheel lanes, and the slot takes new entries for its next turn at once.
Inserts after a visit carry lateness 0, and the insert of a wake carries the
lateness given in section 6.7.

An insert names a target slot. It takes a free entry of the first slot at or
after the target, searching circularly, that is insertable. A slot is not
insertable from the start of its prefetch until its release has cleared it,
and at most one turn lies between the pointer and an inserted entry. The
first insertable slot lies 0 to 10 slots after the release pointer (4 to 10
at SLOT_CYCLES 1). The pointer runs at most 4 slots ahead of N and trails it
by up to 64 slots under load, so the first insertable slot lies from 64
slots before N to 14 slots after it. The inserts and their targets are:

=====================  =====================================================
Insert                 Target
=====================  =====================================================
Reschedule of a visit  The target of section 6.6, step 4: N of the visit
                       when the target has passed, else at most 959 slots
                       after N
Deferral               N in the cycle of the deferral (section 6.6)
Wake                   N of the offer when the target has passed, else its
                       target, which the sweep raises at most 512 slots
                       after N (section 6.7)
Mark-active event      The first insertable slot (section 6.4)
=====================  =====================================================

A target before the first insertable slot starts the search there. Every
target therefore lies less than 1,024 slots after the release pointer, and
an entry is released in the turn of its target, unless every slot from its
target to the end of that turn is full and the search goes past it. An
insert that finds no free entry is kept and retried every cycle, so no queue
is ever dropped. Two inserts into one slot in one cycle take consecutive entries in one
masked write. Each wheel macro takes one write in a cycle, so lane 1's insert
passes over a slot that lies in the macro of lane 0's slot when lane 0 has an
insert in that cycle. A queue has at most one wheel entry. A scheduled queue
has one unless it is parked (section 6.7).

6.6 Visits
----------

A visit is the release of a queue from its slot. The slot counter value N of
a visit is the one in the cycle in which the visit is granted its bank, and
eligibility, the NE clamp, the dither, the reschedule target and the lateness
all use it. At a visit at slot counter value N, with c the queue's class and N16 = N * 16 (14.4), the wheel lane does
the following, in order.

1. Eligibility. The visit is eligible when NE - N16, taken modulo 2^18 as a
   signed number (the lead), is at most 0. It is also eligible when the
   lead is above 16,384 (1,024 slots) with P clear, or at least 32,768
   (2,048 slots) with P set. No visit meets a true NE that far ahead: an
   entry is released at or after its target slot, ceil(NE / 16), or up to
   1,024 slots before it when every slot from the target to the end of its
   turn is full and the search goes round the wheel (section 6.5), and a
   parity repair sets P and puts NE at most 1,536 slots ahead (section 6.3).
   Such a lead is therefore a target that has passed and whose lag has
   wrapped modulo 16,384 slots. An eligible visit sets
   tokens = min(BURST[c], tokens + 1) and NE = NE + I. If NE then lies more
   than 1,024 slots behind N16 (N16 - NE, signed modulo 2^18, above 16,384),
   or if the lead was read as wrapped, NE becomes N16 - 16,384. This keeps a
   queue that is served slower than its interval from wrapping NE into the
   future. A queue whose release is deferred again and again has its NE held
   within the range that this step reads correctly (below), so a visit
   after a deferral of any length is eligible and clamps NE.
2. Request. If the queue is active and tokens is at least 1, a request leaves
   with count = tokens and tokens becomes 0.
3. AIMD. If the queue is active and AIMD_EN is 1, the interval is adjusted
   with the average A and the target T = TARGET[c]. The interval is used as a
   16-bit integer of 1/16 slots, and the dither r is a 20-bit number (below).

   - A < T: step = (ADD_STEP[c] * I * I + r) >> 20, limited to I >> 1, and
     I = max(IMIN[c], I - step). The rate 1/I rises by about
     ADD_STEP / 65,536 per visit and at most doubles.
   - A >= T: step = (DEC_GAIN[c] * I * (A - T) + (r >> 4)) >> 16, and
     I = min(IMAX[c], I + step). The interval grows by
     DEC_GAIN * (A - T) / 1,048,576 of itself, with A - T in 1/16 counts.

   The dither r = {(N * 10,125) mod 16,384, q[5:0]} makes small steps right
   on average over N. Visits spaced by 2^k slots see only 2^(14-k) values of
   r, so a step below 2^(k-14) of one LSB can round to zero for some queues
   (for example ADD_STEP = 1 at I = 8 slots in a full wheel).
4. Reschedule. If the queue is active, or tokens is below BURST[c], it stays
   scheduled. Its target slot is ceil(NE / 16) modulo 16,384, and the target
   is placed against N as a signed difference modulo 16,384 (-8,192 to
   8,191). A target at or before N is replaced by N, and a target up to 959
   slots after N is kept, and the queue is inserted (section 6.5) with P
   written as 0. The release pointer trails N by up to 64 slots, so 959
   keeps every target within one turn of the pointer. A target further
   ahead parks the queue: P is set, scheduled stays set, and the queue is
   not inserted (section 6.7). If the queue is neither active nor short of
   tokens, scheduled is cleared in all three copies, P is cleared, and the
   queue leaves the wheel.

All sums and products of a visit are computed at full width, so that no step
wraps before its clamp. AIMD runs once at every visit of an active queue,
and a parked queue is not visited between its visits. A queue visited on time
therefore takes one step per interval, whatever the interval. For example, a
queue at IMAX = 0xFFFF whose delay falls below target with ADD_STEP = 16
issues its tenth request about 10,300 slots after its first.

The lateness of a visit is N minus the slot that released it, plus the
lateness carried in its entry, saturated at 15. It is reported in the
request. A deferred release carries N minus its due slot plus its carried
lateness, saturated at 15.

A release that gets no bank within 16 cycles of coming due, while it waits in
its wheel window, is deferred. It leaves the window without a visit and is
inserted with target N (section 6.5) with its lateness carried, and
CNT_DEFER counts it. A deferral reads no record. Instead, the other accesses
of the record hold its NE as follows, so that a visit reads it correctly
however long the release is deferred (step 1).

NE of a scheduled queue has drifted when it lies more than 5,120 slots
behind N, or further ahead than its target can lie: more than 1,024 slots
with P clear, more than 4,608 with P set (N16 - NE, signed modulo 2^18,
above 81,920, or below -16,384 or -73,728). No visit leaves a drifted NE,
and only a release deferred for thousands of slots, or a parked target
woken late, lets NE drift. An intake operation that reads such a record,
from its own read or from the unwritten result of another and with P from
its own read, writes NE as N16 - 81,920, 5,120 slots behind N, where N is
the slot counter of its compute cycle, and leaves P as it is. The sweep of
the queue's bank writes a drifted NE with P clear the same way, and so does
the wake of a parked target that has passed by more than 5,120 slots
(section 6.7). The sweep runs while the bank's releases are being
deferred: once they have been deferred in each of nine windows of 256
slots in a row (N / 256 taking nine new values), each further deferral
sets the bank's parked flag, and any deferral keeps a set flag for another
pass. A visit after such a write is
eligible, and NE + I then lies more than 1,024 slots behind N for any I, so
the visit clamps NE to N16 - 16,384 as it would have clamped the old NE. A
burst of deferrals shorter than the nine windows leaves an idle sweep
alone.

The bound: a release that is deferred again and again starts with NE at
most about 1,100 slots behind N after a visit, or 5,168 slots after a wake,
whose sweep is then running. Its entry is released again within 91 slots of
each deferral (the pointer trails N by up to 64 slots, the first insertable
slot lies up to 10 slots after it, and a release is offered for 16
cycles), so its bank's sweep runs from at most 2,560 slots after the first
deferral. The sweep finds a drifted NE for sure from 5,168 slots behind N
up to 15,314 slots behind (1,070 slots ahead), and writes it 5,120 to 5,136
slots behind N. The lag of NE therefore stays below 15,314 slots, where
step 1 reads it as behind or as wrapped, while the sweep peeks each word of
the bank at least once in every 10,146 slots. By the pass bound of section
6.7 (with U at most 26) that holds at SLOT_CYCLES 2 or more, and at
SLOT_CYCLES 1 while a pass writes at most 67 wakes, or up to 134 rewrites
of drifted or bad words and no wake. A release deferred again and again in
a bank whose passes last longer than 10,146 slots can still reach a lag
that reads as up to 1,024 slots ahead, which delays the queue by at most
that many slots.

6.7 Parking and the sweep
-------------------------

A queue whose next target lies more than 959 slots ahead, where a hop would
otherwise be needed, is kept off the wheel, so that a fast queue finds free
entries near its target even when every queue is scheduled. Such a queue is
parked: its record has scheduled and P set and it has no wheel entry. A
background sweep of each state bank finds its parked queues as their targets
approach and wakes each one at the bank: it clears P and hands the queue to
the wheel for an insert. A wake takes no wheel-lane operation, so a parked
queue costs one visit per interval, as a queue in the wheel does.

Each state bank has its own sweep with a word counter and a parked flag. The
flag is clear after a core reset, is set by every write of a record with P
set into that bank and by the deferrals of section 6.6, and is cleared when
a pass over words 0 to 255 in order finds no parked word (one with scheduled
and P set, or with bad parity) and no drifted word (section 6.6). A write
with P set or such a deferral during a pass counts as found. While the flag is set, in
every cycle in which the bank's port has no read or write of any requestor
and no wake to write, the sweep reads the word that its counter names (a
peek), and the counter advances, wrapping after word 255. While the flag is
clear the bank is not peeked. A peek never delays an access, can read a
record whose write is still in flight, and is not counted in CNT_PARITY.

A bank with an access in each of 16 cycles in a row, whose sweep wants a
cycle for a peek or a wake, is given a cycle without access: the allocator
books the cycle after next like a write and grants no read into it, once
that cycle holds no write. A write booked before the run reached 16 cycles
can hold the booking back for up to 8 more cycles, so the sweep gets at
least one cycle in every 26.

A peeked word raises a wake candidate for its queue when its parity is bad,
or when it is scheduled (majority of the copies), P is set, and its target
lies at most 512 slots after N or has passed. The sweep compares the target
and N in groups of 16 slots, with N taken up to one cycle late. It always
raises the candidate once the target is at most 495 slots after N, may raise
it from 496 to 512 slots, and never raises a target that lies from 513 to
4,096 slots ahead, which is as far as a parked target can lie (section 6.6,
with I at most 0xFFFF). A target that reads 288 groups (4,593 slots) or more
ahead can only have passed, and is raised as passed. Every target passed by
up to 11,776 slots is therefore raised, and a target passed by more than
11,791 slots can read as ahead.

A peeked word with good parity that is scheduled, with P clear, raises a
candidate when its NE has drifted (section 6.6). In groups of 16 slots, the
sweep finds NE 66 to 702 groups ahead of N: for sure when NE lies 5,168 to
15,314 slots behind N, and never when it lies at most 5,120 slots behind N
or at most 1,024 ahead.

A bank holds one candidate, and a hold register keeps its record. The sweep
goes on peeking while it holds one, and a peek that would raise a second
candidate is dropped: the counter goes back to its word, and the peeks after
it are read again. A requestor write into the candidate's word, or into the
word of a peek in flight, replaces the held record by the written one, so the
candidate always holds the newest record. A candidate raised for bad parity
whose word a requestor writes is dropped without a new peek, since that write
has parked the record again (section 6.3), and so is a candidate raised for
a drifted NE, since that write brought NE up or clamped it. The candidate is
written in the bank's first cycle without an access (the sweep's cycle),
ahead of any peek, from the second cycle after its compare, for a wake once
the bank's insert stage is free. For a parked word the sweep writes the
record with P cleared, and the queue enters the insert stage. This is a
wake. For a word with bad parity it writes the record given in section 6.3,
and for a drifted word the record as peeked with NE 5,120 slots behind N
(N taken as 16 x floor(N / 16)), and nothing is inserted. A wake of a
target that reads 288 to 702 groups ahead, one passed by more than 5,120
slots, writes NE the same way (section 6.6), and the queue is inserted as
for any passed target. The candidate is
held for one cycle after its write, so a peek of the same word that read it
before the write is dropped and read again.

A wake changes only P. An intake operation of the queue that is applied
after the wake writes P as 0, even when it read the record before the wake
or took the unwritten result of an operation that did. The record is
therefore the same as if the operations had been applied one after the
other in either order. An intake operation takes P from its own read of the
record, never from the unwritten result of another operation, and one whose
own read has bad parity writes the record parked (section 6.3) whatever it
takes from another operation. Every intake operation writes the record
exactly 5 cycles after its read. Only an operation
that read the record before the wake can therefore carry P from before it,
and it writes within 4 cycles after the wake. The port keeps a window on
the woken word for the 5 cycles after the wake, in which an intake write of
that word writes P as 0, and the window is never extended. A bank keeps one
window, and a wake of another word waits until it has closed, so a wake is
held back by another for at most 5 cycles. A wake is not held against other
operations and holds none. The write of a word with bad parity or a drifted
NE is not a wake and opens no window.

The insert stage of a bank holds one woken queue and its target. The stages
are offered to the wheel round robin over the banks through two offer
registers, each reloaded in the cycle in which its offer is taken. Each
offer takes one of the two insert searches of section 6.5 in a cycle in
which that search has no retry, no lane insert and no enqueue activation to
take, offer 0 trying lane 0's search first. An offer that has waited 4
cycles takes the search of its own lane ahead of that lane's insert, after
an enqueue activation that has waited 8 cycles. The queue is inserted at the
first insertable slot at or after its target (section 6.5), with lateness 0,
when the target lies 1 to 1,024 slots after N (the slot counter when the
offer is loaded). Otherwise the target has passed, since a woken target lies
at most 512 slots ahead, and the queue is inserted with target N and
lateness min(15, N - target), saturated at 15 where the difference modulo
16,384 reads negative. A wake issues no
request, adds no tokens, applies no AIMD, writes no NE and is not counted in
CNT_DEFER. A woken queue stays in its insert stage until the wheel takes it,
so no wake is lost. A core reset clears every candidate, insert stage, offer
and window.

Under the uniform workload with every queue parked, at SLOT_CYCLES 1 or 2
and 1.8 requests per cycle, each bank spends about 48% of its cycles on
returns and visits and 11% on wake writes, and a pass takes about 650
cycles. Every visit needs an insert, by its lane or by a wake, so the two
insert searches are about 90% busy, and a woken queue can wait in its
insert stage. A late wake does not lower the rate, because the next target
is counted from NE, not from the time of the visit, and a queue visited late
takes its next target in the wheel without parking. The CCU therefore
sustains the same request rate with every queue parked as with every queue
in the wheel: two per cycle at most, and at least 1.8 under uniform traffic
(derived in the implementation specification, section 3.6). Most parked
queues are woken before their targets. In the sweeps of run P1 the
latest wake came 1,622 slots after its target at SLOT_CYCLES 2 and 1,041
slots after it at SLOT_CYCLES 1.

The time of a wake is free within the following bound. The sweep gets a cycle
in every 26 at least, no window stays open for more than 5 cycles, and a
woken queue leaves its insert stage within U cycles. U is a few cycles while
the insert searches have room, and at most 48 cycles when lane inserts take
every search and no retry stands in the way (8 offers of at most 6 cycles
each). A pass then lasts at most 26 x (256 + W) + V x U cycles, W being the
number of wakes and rewrites of bad or drifted words that it writes, and V
the number of wakes among them. A parked queue is woken at most one pass
after its target comes within 495 slots. With U at most 26 its wake therefore
follows its target by at most the number of slots in the table below.

===========  ==========================================================
SLOT_CYCLES  Longest time from a parked queue's target to its wake
===========  ==========================================================
1            11,776 slots while a pass writes at most 107 wakes
2 or more    19,968 / SLOT_CYCLES - 495 slots, 9,489 at 2
===========  ==========================================================

A pass that is longer than 12,271 slots, which needs a bank at SLOT_CYCLES 1
accessed in nearly every cycle for that long with more than 107 wakes, can
let a target pass by more than 11,776 slots. That target can then read as up
to 287 groups (about 4,600 slots) ahead, and the queue is woken once it
reads at most 512 slots ahead, up to about 4,100 slots later than the table
gives. No queue is lost or
doubled.

6.8 Config records
------------------

Every config record gets exactly one response, in arrival order, lane 0 before
lane 1 within a cycle. A response takes a request lane in a cycle in which that
lane has no request ready, or lane 0 after it has waited 16 cycles. Only one
response stands on the request lanes at a time, so responses leave at most one
in two cycles. Records beyond the response FIFO then wait in the intake as
section 4 describes. A register write takes effect for operations whose
compute stage follows it.

7 Ordering
==========

The rules below decide every case in which two operations meet on one record,
bank, slot, wheel macro, lane or FIFO. An intake operation in a lane's window
is ready in a cycle when it waits for no earlier operation of its queue and
its queue has no wheel operation in flight. It is eligible when it is ready
and its bank can take an intake operation in that cycle.

=================================  =============================================
Case                               Outcome
=================================  =============================================
Intake operations of one queue     Applied in arrival order, lane 0 before lane
                                   1 within a cycle. Enqueue events are intake
                                   operations.
Intake operations of one queue     The younger uses the newest unwritten result
in flight together                 of either intake lane, so the result equals
                                   applying them one after another. P comes
                                   from its own read (section 6.7).
Intake and wheel operation on one  The later one waits until the earlier one is
queue                              written. Which goes first is free.
Intake and wheel operation on one  The intake operation wins, unless the bank
bank in one cycle                  is closed to intake operations in that cycle
                                   (second stepping, section 10).
Wheel operations of the two lanes  The oldest eligible operation of each lane
on one bank in one cycle           is its first pick. Where the first picks
                                   meet on a bank, a lane that is owed the
                                   bank wins, and otherwise the larger
                                   lateness, lane 0 on a tie. The loser
                                   becomes owed the bank until it is granted
                                   it, and takes its oldest eligible operation
                                   for a bank that no other first pick wants.
Intake operations of the two       Lane 0 wins, unless the bank is lane 1's
lanes on one bank in one cycle     turn. A bank becomes lane 1's turn when
                                   lane 0 takes it while lane 1 holds an
                                   eligible operation for it. During the turn
                                   neither lane 0 nor a wheel operation takes
                                   the bank while lane 0 holds an eligible
                                   operation for it. The turn ends from the
                                   cycle after the one in which lane 1 takes
                                   the bank or holds no ready operation for
                                   it.
Return and enqueue event waiting   The return goes first. An enqueue event that
for one intake lane                has waited 8 cycles goes next.
Two inserts into one slot          Both are written, in consecutive entries,
                                   lane 0 first; with one free entry lane 1
                                   takes a later slot.
Two inserts into one wheel macro   One write per macro per cycle, so lane 1
                                   takes the first insertable slot outside
                                   lane 0's macro, or retries in the next
                                   cycle if its group has none.
Insert into a slot being released  Not allowed: the slot is not insertable.
Peek and an access on one bank     The access takes the cycle and the peek
                                   waits, except that a bank with an access
                                   in 16 cycles in a row leaves a cycle to
                                   its sweep. A peek may read a record
                                   before a write in flight.
Wake write and an access or a      The access goes first. The wake is
peek on one bank                   written in the bank's first cycle
                                   without an access, ahead of any peek.
Wake and intake operation on one   Either order. A wake changes only P, an
queue                              intake operation applied after it writes
                                   P as 0, and a requestor write before it
                                   gives the wake the written record
                                   (section 6.7).
Wake and wheel operation of one    Cannot meet. A parked queue has no wheel
queue                              entry, and the insert follows the wake's
                                   write. A word with bad parity is raised
                                   whatever it holds, and its rewrite parks
                                   it as an intake operation would.
Rewrite of a drifted NE and an     Either order. A requestor write of the
operation on its queue             word before the rewrite drops it. An
                                   intake operation that read the word
                                   before the rewrite and writes after it
                                   brings NE up itself, and a visit clamps
                                   it (section 6.6).
Wakes of several banks             Offered round robin over the banks, up
                                   to two in a cycle.
Wake and another insert for one    The retry, the lane's insert and an
insert search                      enqueue activation go first, in that
                                   order. A wake offer that has waited 4
                                   cycles goes ahead of its lane's insert.
Request and response on one lane   The request goes first, except that a
                                   response waiting 16 cycles takes lane 0.
Requests of one queue on           Free. A stalled lane can hold a request
different request lanes            while later ones of the same queue leave
                                   on the other lane.
Config write and an operation      The operation uses the register values at
                                   its compute stage.
Two config records, one cycle      Lane 0 first, for both effect and response.
=================================  =============================================

8 Resets
========

8.1 Core reset
--------------

rst_n asserts asynchronously and deasserts through a two-stage synchronizer on
clk. It must stay low for at least 4 clk cycles. While it is low, and during
the initialization sweep that follows it (256 cycles), ret_credit, enq_ready
and req_valid are low and no port accepts a transfer. The three outputs are
gated by the synchronized reset, which asserts with the pin, so they go low
as soon as rst_n falls, whether or not clk runs, and stay low at power-up
while rst_n is low. The sweep writes the default record into all 16 banks.
The first of 8 credit pulses on each lane is launched by the 259th rising clk
edge after rst_n rises, or by the 260th when the first synchronizer stage
misses the first edge (two synchronizer stages, the 256-cycle sweep and the
credit register). The same edge raises enq_ready. STATUS.READY is then set,
and every register, counter and the wheel are at their reset values, so
every queue is idle and unscheduled. The time-sync domain is not disturbed.
T and TS_RUNNING read as zero while the core reset is asserted and return
within three clk cycles after it ends, well before the sweep is over.

8.2 Time-sync reset
-------------------

ts_rst_n asserts asynchronously and deasserts through a two-stage synchronizer
on ts_clk. It must stay low for at least 4 ts_clk cycles, and ts_clk must run
while it is low, because only the synchronizer acts without a clock. The reset
clears TS_RUNNING at the first ts_clk edge and the ts_time input register at
the second (at the first when TS_RUNNING is already low). The core sees
TS_RUNNING low from the third rising clk edge after the first of these edges,
so within three clk cycles of it, and T at zero from the third rising clk edge
after the second, with one edge more when a synchronizer stage misses (section
6.1). The core carries on, and while it sees TS_RUNNING low the stale check is
off and returns still update averages, since their latency uses the two stamps
alone. TS_RUNNING rises again two ts_clk cycles after the first capture that
follows the reset.

With ts_clk stopped, including at power-up before it starts, T and TS_RUNNING
keep their values, which are random after power-up. TS_RUNNING can then read 1,
and returns can be dropped as stale against a random T. T and TS_RUNNING are
defined only once a time-sync reset has seen those two ts_clk edges.

8.3 Both resets
---------------

The two resets are independent, and may overlap in any way. After both have
ended, the CCU behaves as after a core reset with time sync restarted.

9 Performance
=============

Under uniform traffic the CCU takes two returns and issues two requests per
cycle, and at least 1.8 of each on average. Without bank contention, a record
is written within 10 cycles of the cycle in which its return is captured, and
a request is valid at its lane within 7 cycles of its slot coming due, with
SLOT_CYCLES of 2 or more. Under contention a visit's request is valid 5 cycles
after its grant, behind the words already waiting on its lane. The grant comes
in one of the first 16 cycles in which the release is due and in its wheel
window, or else the release is deferred (section 6.6). An intake lane grants
one operation in a cycle, so a return that waits behind older operations of its
lane for other banks is contended too.

The rate holds whether the queues lie in the wheel or are parked. With every
queue parked, each interval of a queue takes one visit and one wake, and
the wake uses no wheel lane (section 6.7). Uniform traffic over 4,096 queues
at 1.8 requests per cycle then needs intervals of about 2,276 cycles, which
lie beyond the wheel at SLOT_CYCLES 1 and 2, and the CCU sustains it there.

When both intake lanes offer operations for one bank only, faster than the
bank can serve them, each lane takes between 40% and 60% of its grants. Lane 0
never takes a bank twice while lane 1 holds an eligible operation for it, so
an operation of lane 1 that stays the oldest eligible operation of its lane is
granted no later than the second cycle in which its bank can take an intake
operation.

The two wheel lanes share a bank in the same way. The oldest eligible
operation of a lane is its first pick, and a lane takes another bank when
its first pick loses. Where the first picks of both lanes meet on a bank,
the loser is owed the bank and wins their next meeting on it, whatever the
lateness, and the other lane can take that bank only through its own first
pick. A release that stays the oldest eligible operation of its lane is
therefore granted no later than the second cycle in which its bank can take
a wheel operation. A release is granted or deferred within 16 cycles in
which it is due and in its window, and a visit of an active queue with a
token issues its request (section 6.6), so such a queue goes without a
request for at most 16 cycles after its release enters a window, plus 5
cycles to the lane, unless the release is deferred. A deferred release is
inserted with target N (section 6.5) and comes due again within 14 slots.
A release is deferred only when its bank is taken for 16 of its cycles by
intake operations, the sweep, older releases of its own lane or the other
lane at every second meeting, which needs more operations for that bank
than it can serve.

10 Second stepping
==================

The second stepping lets a late release win a state bank against returns. It
differs from the base only in RATE_CTRL, whose field LATE_SLOTS resets to 15,
and in the rule below. Ports, words, the other registers and the other
ordering rules are unchanged.

In every cycle each wheel lane picks the oldest entry of its window that asks
the allocator for a grant. An entry asks in every cycle in which it is due,
has waited fewer than 16 cycles and its lane holds at least two insert
credits. A held entry still asks. If that oldest asking entry is more than
LATE_SLOTS slots late, and an intake operation is granted its bank in the
same cycle, the bank is marked from the next cycle on, whether or not the
entry or another entry of its lane is granted in the cycle in which it was
picked. A marked bank takes intake operations in phase 0 alone, so in phase
1 a marked bank counts as granted where a write is booked 5 cycles ahead,
as the write of an intake operation granted in phase 0 is. A bank that no
intake operation is granted is never marked, and its wheel operations are
granted as in the base. The lateness is the one reported in the request
word (section 3.3). Each lane marks at most one bank in a cycle.

Cycles are numbered in phases 0 to 3, from phase 0 in the first cycle after
the core reset. A mark lasts until the next cycle of phase 2, so a bank
marked in any cycle of a group of phases 2, 3, 0 and 1 stays marked to the
end of that group. The phase is not visible at the ports, and the bounds
below hold whatever it is. The mark acts on a bank as follows.

=======  ==============================  ===================================
Phase    Intake operations               Wheel operations
=======  ==============================  ===================================
0        Open, as in the base            Not taken
1        Closed                          Not taken
2        Closed                          As in the base
3        Closed                          As in the base
=======  ==============================  ===================================

An intake operation granted in phase 0 reads its record in phase 1 and writes
it in phase 2, and a wheel operation that a marked bank takes reads and
writes its record in phases 3 and 0. Neither the mark nor a wheel operation
of a marked bank therefore takes the cycles that an intake operation of
phase 0 needs. A bank that has been marked in each of the 8 cycles before a
phase-0 cycle and in that cycle can take an intake operation in it, unless
the bank's sweep holds it for a peek or a wake (section 7), which happens in
at most one of any 18 consecutive cycles. In a cycle in which a bank is not marked, the base rules
apply to it. A mark of one cycle alone would not do: a wheel operation that
takes an unmarked cycle of phase 0 or 1 would write into the read or write
cycle of a later phase-0 cycle, and a mix of late and timely wheel
operations for one bank could then keep intake operations out of it for
good.

A closed bank leaves its intake operations ready (section 7), so lane 1's turn
on it lasts across the closed cycles, and the lanes alternate in the open
cycles as in section 9. For a bank that has been marked in every cycle
from 8 cycles before, when every ready intake operation of both lanes is for
that bank, an intake operation that stays the oldest ready operation of its
lane is granted within 11 cycles: the second usable phase-0 cycle comes at
most 11 cycles later, with one lost to the sweep. Each lane then takes at least
one operation in 12 cycles. An operation of lane 1 keeps this bound when its
lane also holds ready operations for other banks. One of lane 0 can wait
longer then, because lane 1's turn keeps lane 0 off the bank while lane 1
takes its older operations for other banks first. The bank takes at most
one intake operation in 4 cycles, and wheel operations at most one in 4
cycles on average, since each takes two of its cycles of phases 3 and 0.

A late release waits for every return of its own queue that is granted
before it (section 7 leaves their order free). When the returns of one
queue arrive faster than one in 5 cycles, each holds the release until it
is written, so the mark then halves the returns' share of the bank and
the release still gets no grant. LATE_SLOTS does not help an incast into a
single queue.

The following bounds hold for a bank marked in every cycle, when both return
lanes carry only returns for that bank, each ready when it enters its
window, no enqueue events arrive, the response FIFO is empty, req_ready is
high and no other config record is in flight (derived in the implementation
specification, section 9.3). A config record is answered when req_valid
carries its response, which takes 7 cycles from the cycle in which the
record is on ret_data when it meets no wait.

=======================================  ====================================
Figure                                   Bound
=======================================  ====================================
Wait of an intake operation that stays   11 cycles
the oldest ready one of its lane
Gap between two credits of a lane with   12 cycles
returns outstanding
Credit of a return                       83 cycles later than for a return
                                         handed to its lane at once (section
                                         4)
Response to a config record behind such  88 cycles later than for a config
returns                                  record that meets no wait
=======================================  ====================================

When late and timely wheel operations for one bank mix, or when the returns
leave a phase 0 without an intake operation, so that the bank is free from
the next group until its next intake grant, the bank is marked in some
groups of phases and not in others. Intake operations then keep the bounds
below, for the same conditions otherwise.

=======================================  ====================================
Figure                                   Bound, marks in any pattern
=======================================  ====================================
Wait of an intake operation that stays   20 cycles for lane 0, 28 for lane 1
the oldest ready one of its lane
Gap between two grants of a lane that    21 cycles
always holds a ready operation
Credit of a return                       143 cycles later than for a return
                                         handed to its lane at once
Response to a config record behind such  144 cycles later than for a config
returns                                  record that meets no wait
=======================================  ====================================

Neither the phases nor the access distances depend on LATE_SLOTS or
SLOT_CYCLES, so the rule and these bounds hold for every LATE_SLOTS from 0
to 14 and every legal SLOT_CYCLES. LATE_SLOTS only decides which wheel
entries mark a bank, and SLOT_CYCLES how fast they become late.

Lateness saturates at 15, so LATE_SLOTS = 15 marks no bank and the second
stepping then behaves exactly as the base, except that RATE_CTRL[15:12]
reads 15. Both steppings read the same ID, so software tells them apart by
that field after a reset. A write to LATE_SLOTS applies from
the second cycle after its access. Note that a bank is marked one cycle after
the lateness is seen, because lateness settles too late in a cycle to rank
against intake operations of the same cycle. Software written for the base
stepping must not write zero into RATE_CTRL[15:12], because that enables the
rule at its lowest threshold. Such software should read RATE_CTRL and write
the field back.
