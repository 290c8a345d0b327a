.. ============================================================================
.. plan.rst : specification of the implementation, floorplan and clocking
.. ============================================================================

==========================================
Manihiki-CCU implementation specification
==========================================

1 Design
========

Manihiki-CCU is the congestion controller of one switch ingress pipe. It keeps
a record for each of 4,096 virtual output queues in sixteen single-port state
banks, folds latency returns into a per-queue moving average, adjusts each
queue's pacing interval by AIMD, and releases paced requests from a rate wheel
of 1,024 slots held in eight two-port macros. Its ports, words, registers and
ordering rules are given in the interface specification.
This document gives the implementation: units, pipeline budgets, memories,
floorplan, power grid, clocks and test.

The block is one flat hardened level, ``ccu``, on ASAP7, closed at 850 MHz at
SS (0.63 V, 100 C). Every unit meets every other at the bank allocator, so a
partition boundary would cut the forwarding paths. With one level, flat timing
across a hierarchy does not arise and the IR-drop limit is not shared out
between levels.

2 Clocks, resets and modes
==========================

The two clocks are timed as listed below. Uncertainty is 35 ps for setup and
8 ps for hold in every mode, with 5% derates on cells and nets and 10% on the
two macros, whose Liberty is typical only. Setup and hold are met at SS, hold
also at FF, and power and IR drop are taken at TT.

=========  ===================  ==============  ==========================
Clock      func                 shift           Source
=========  ===================  ==============  ==========================
clk        1,176.47 ps          10,000 ps       Port clk, west edge
ts_clk     3,200 ps             10,000 ps       Port ts_clk, west edge
=========  ===================  ==============  ==========================

Mode ``func`` holds scan_en and test_mode at 0 and mode ``shift`` holds both at
1. The two clocks are asynchronous. The only path between them is the Gray
time and the ts_running flag, each bit through a two-stage synchronizer, bounded
by a maximum delay of one ts_clk period (3.2 ns) so that at most one Gray bit
is in flight.

Each reset asserts asynchronously and deasserts through a two-stage reset
synchronizer in its own domain (``ccu_reset_sync``). All other flops have
synchronous resets, because no ASAP7 scan flop has an asynchronous one. The
four synchronizer flops stay out of the scan chains, and test_mode bypasses
them.

2.1 Port budgets
----------------

The traffic manager abuts the north edge, so most of each cycle is spent
outside. The budgets below count from the mean clock arrival at the port
registers, and every port has one register stage right behind it.

===================  =========  ===========  ==================================
Ports                External   Internal     Note
===================  =========  ===========  ==================================
ret_*, enq_* in      530 ps     611 ps       Period less external and setup
                                             uncertainty
req_*, ret_credit,   470 ps     671 ps       Period less external and setup
enq_ready out                                uncertainty
ts_time              1,600 ps   1,565 ps     On ts_clk
===================  =========  ===========  ==================================

3 Units and pipeline
====================

3.1 Units
---------

The units, their modules and the size estimates of the plan at two release
lanes are listed below. Measured counts replace the estimates in section 3.4.

=====================  ==================================  =======
Unit                   Modules                             Cells
=====================  ==================================  =======
Return intake          ccu_intake                          4,000
Registers              ccu_config                          3,000
Time sync              ccu_time_sync, ccu_sync             300
Intake lanes (2)       ccu_intake_lane                     5,000
Bank allocator         ccu_bank_alloc                      6,000
Bank ports (16)        ccu_bank_port, ccu_state_bank       8,000
Park sweeps (16)       ccu_park_sweep                      2,000
Read return            ccu_bank_array                      3,000
Wake select            ccu_wake_select                     600
Rate wheel             ccu_wheel, ccu_wheel_bank           20,000
Wheel lanes (2)        ccu_wheel_lane, ccu_rate_law        14,000
Request output         ccu_req_out                         1,500
=====================  ==================================  =======

One release lane cannot issue 1.8 requests per cycle, so RELEASE_LANES is 2 or
3, whichever comes nearer 50,000 placed cells. Each lane adds about 7,000
cells.

Parking (interface specification, section 6.7) was added after the first
placement. Its cost at synthesis, against the same flow on the revision
without it, is listed below. The wheel, which parking does not touch, came
out 1,964 cells smaller in the same run, so the total grew by 3,776 cells
(74,272 to 78,048) and 555 um2. The measured counts of section 3.4 predate
parking.

=====================  ======  ======  =============================================
Unit                   Cells   Flops   Parts
=====================  ======  ======  =============================================
ccu_bank_array         +2,817  +532    16 sweeps (word counter, parked flag, target
                                       of the candidate, 10-bit group compare), peek
                                       address, bad-parity flag to the lanes
ccu_bank_alloc         +1,705  +96     Wake hold against wheel ops of its queue,
                                       busy counters and peek bookings of 16 banks
ccu_wake_select        about   +47     Round robin, 16:1 word and target select,
                       +580            urgency count (flattened into the top level)
ccu_wheel_lane (2)     +381    +42     Wake entries, wake rank, recovery writes
ccu_intake_lane (2)    +157    0       Recovery writes
=====================  ======  ======  =============================================

The wake hold, the wake entries and rank in the lanes, and the urgency count
of this table belong to the first parking rule. Section 3.6 replaces them
by wakes at the bank.

3.2 Return path
---------------

The return path is budgeted below, counted from the cycle in which the record
is captured in its port register. Without bank contention the record is written
at the end of cycle 8, against the limit of 10.

=====  ======================================================================
Cycle  Return path
=====  ======================================================================
0      Port register
1      Decode, latency and stale check, into the intake window
2      Allocator grant
3      Address at the macro
4      Macro read, bank read register
5      16:1 select to the lane, parity check
6      EWMA: forward select, 16-bit subtract, weight shift, add
7      Write data to the bank port
8      Macro write (D = 5 access cycles after the read)
=====  ======================================================================

3.3 Release path
----------------

The release path is budgeted below, counted from the cycle in which the slot
counter reaches the slot. The slot's word and count are prefetched, so the
first two requests of a full slot are valid at the port in cycle 5 and the next
two in cycle 6, against the limit of 7.

=======  ====================================================================
Cycle    Release path
=======  ====================================================================
-3..-1   Prefetch of count and word, entries into the wheel windows
0        Allocator grant
1        Address at the macro
2        Macro read, bank read register
3        16:1 select to the lane, parity check
4        Visit decision, request into the request FIFO
5        req_valid at the port
5..7     AIMD in three stages
8, 9     Write data to the bank port, macro write (D = 8), insert search
10       Wheel write
=======  ====================================================================

3.4 Measured size
-----------------

The cells of each unit at the first synthesis and after the first placement
(scan flops, port buffers and repair included, taps excluded) are listed below
for RELEASE_LANES = 2.

=====================  ===========  ===========  ======
Unit                   Synthesis    Placement    Flops
=====================  ===========  ===========  ======
ccu_wheel              23,054       25,228       3,686
ccu_bank_array         12,418       13,445       2,422
ccu_wheel_lane (2)     12,532       12,637       2,372
ccu_bank_alloc         7,477        6,972        466
ccu_config             4,164        4,232        1,007
ccu_intake_lane (2)    4,421        4,127        1,204
ccu_intake             3,828        3,855        897
ccu_req_out            3,109        3,162        900
ccu_time_sync          265          268          102
Top level and flow     374          5,614        4
Total                  71,683       79,585       13,070
=====================  ===========  ===========  ======

Two lanes are already well above 50,000 cells and three would add about
7,000 more, so RELEASE_LANES is 2 and the planned size is corrected to the
count: about 72,000 cells at synthesis and 80,000 to 86,000 placed. The
frozen RTL, with the park sweep, had 76,832 cells at synthesis, 85,558 after
placement and 92,013 in the routed layout (run F1). With the turn of intake
lane 1 (section 5.1) the release has 77,542, 85,669 and 91,528 (run S6). The
function is whole. The wheel is the largest unit, mostly the multiplexing of
the occupancy map for the release count read and the two insert searches. The
plan's fallback, a full flag per slot with entry valid bits in the wheel
words, would save about 4,000 cells and is not used.

3.5 Allocation as built
-----------------------

Each requestor offers a window of four entries, and the allocator grants at
most one per requestor in each cycle. A window refills the place freed by a
grant in the same cycle, so that four candidates are offered in steady state.
Each wheel lane holds one spare entry behind its window. When the first
picks of two wheel lanes want one bank, a lane that is owed the bank wins,
and otherwise the one with the larger lateness (lane 0 on a tie); the loser
is owed the bank until it is granted it, and takes its oldest entry in a
bank that no other requestor picked. The owed flag and lane of each bank
are registers, looked up by the window's bank registers beside the
lateness ranks, so the clash test after the first picks stays one AND-OR.
Without them lane 0 won every meeting once lateness saturated, and lane 1's
entries for an overloaded bank were only ever deferred.
The intake lanes pick in turn: lane 0 first, lane 1 in a bank that lane 0 did
not take. A register bit per bank marks a bank that lane 0 took while lane 1
held an eligible entry for it. The bit clears the bank's free flag for lane 0
before the bank select of each entry, so the forwarding path is not
lengthened, and it also keeps wheel entries off the bank while lane 0 waits
for it, so that a return still beats a release.
The wheel hands the entries of a slot to the least loaded lane, at most two
per lane while the slot is on time, so that the first two requests of a full
slot leave in cycle 5 and the next two in cycle 6. Once the head slot is late
the lanes fill their windows for throughput.

At SLOT_CYCLES 1 a slot comes due in every cycle, and the release pointer
must read one slot in every cycle to keep up. A slot of three or four
entries holds the head for two cycles, since the two lanes take one entry
each, and a pointer that reads one slot a cycle never makes the cycle up:
it trails until N stops, and 4,096 queues at 2,276 slots gave 1.57
requests per cycle. The pointer therefore reads the next slot of the same
group in the same cycle once the lead counter has reached it. The two slots
lie in different macros, their counts come from the one group of the map
that the pointer already selects, and a read address per macro adds one to
the word of the macros below the pointer's. Read words wait in a release
buffer of four slots, and while the head is late and the pointer trails the
lead counter by 4 slots or more, the lanes also take the entries of the next
slot once it has come due, so that a head with one entry left leaves no
lane idle. The condition on the pointer keeps a lane from filling with a
later slot's entries in normal running, which made on-time requests wait 8
to 11 cycles. Slots that may be read before an insert is written are closed
to it as before, now up to 10 slots ahead of the pointer.

Each wheel macro takes one write in a cycle. Lane 1's slot search passes over
the slots that lie in the macro of lane 0's slot of the same cycle, except
that slot itself, whose masked write the two share. Only a search that lane 0
has in that cycle counts (review row W16). Before, lane 1 lost the
macro and searched again, which took one search in 13 under full load and
left the two searches 95% busy at 1.8 requests per cycle.

3.6 Park sweep and wakes
------------------------

Each bank port holds its own sweep, fenced with the port beside its macro,
and the sweep both finds parked queues and wakes them, so a wake needs
neither a wheel lane nor the allocator. A peek takes the cycles in which the
port has neither a read nor a write, and only while the bank's parked flag
is set. The port sets the flag when it writes a record with P set, and on
a deferral of the bank's releases once they have been deferred in nine
windows of 256 slots in a row (section 3.6.3). The sweep clears the flag at
the end of a pass that found no parked or drifted word. An idle block with
nothing parked and no run of deferrals therefore makes no macro reads. The sweep's address needs no third input at the macro,
because the port's write-word register loads the candidate's word or the
sweep's next word whenever no write comes in, and the macro takes that
register unless a read is granted. The wake path is listed below.

=====  ======================================================================
Cycle  Wake path
=====  ======================================================================
0      Address of the word that the counter names at the macro
1      Macro read into the read register, shared with the requestors' reads
2      Compare of the target group with the group of N, candidate hold
       register loaded with the record, P cleared and, for a drifted NE
       or a target passed by more than 5,120 slots, NE brought up
4+     Candidate written in the port's first cycle without an access, once
       the insert stage is free and no other word's window is open, then
       held in the insert stage. A candidate raised for bad parity or a
       drifted NE waits for neither, and nothing is inserted
+1     Wake select: the first two insert stages at or after the start bank
+2     Offer registers, reloaded in the cycle in which their offer is taken
+3     Side input of a free insert search, then the search of section 3.3
=====  ======================================================================

The read register can be shared because read data is selected in the cycle
after it lands, before a later peek can land. Each port keeps its own copy
of N's group, a cycle late, so that the compare stays inside its fence
(review row W15). Each stage of the peek pipeline
keeps its word. A requestor write into the word of the captured peek or of
the candidate loads the hold register from the port's write register, so
the candidate holds the newest record. A raised peek whose word was written
while the hold register was taken, or that meets a held candidate, is
dropped and the counter set back to it. The sweep's own write ends every
peek of its word in flight.

The candidate's data waits in a hold register of 63 bits per bank, loaded
through a clock gate, because the port's write register is taken by every
requestor write and the candidate may wait for a cycle without an access.
The macro's write data selects the hold register in the sweep's cycle, before
the parity tree, so parity is formed once. After a wake the port opens a
window on the woken word for 5 cycles, in which an intake write of that
word has P cleared in the write register. An intake lane takes P from its
own read, because the forwarded fields (average, NE, active and scheduled)
carry no P, and a lane whose own read has bad parity writes the record
parked whatever it forwards. An intake operation writes exactly D = 5
cycles after its read, so only one that read the word before the wake can
carry P from before it, and it writes in one of the 4 cycles after the
wake. The window is never extended, so it holds back another word's wake
for at most 5 cycles (review row W17). A wheel write is never changed: a
parked queue has none in flight, and its visit comes after the insert. The
write of a word with bad parity or a drifted NE opens no window.

With the compare in groups of 16 slots, the group difference from N is
taken modulo 1,024 groups. An eligible visit leaves NE at most N + I with I
at most 0xFFFF in 1/16 slots, and every other write of NE puts it at most
1,536 slots ahead, so a parked target never lies more than 4,096 slots
ahead (257 groups). A parked word is therefore raised when the difference is
below 32 or at least 288: from 288 to 511 it can only be a target passed by
more than 8,192 slots, which the signed compare would read as ahead. A
target passed by up to 11,776 slots is raised, so the wake bound of the
interface specification, section 6.7, holds at SLOT_CYCLES 1 with up to 107
wakes in a pass. A scheduled word with P clear is raised as drifted when
the difference lies from 66 to 702, and the wake of a parked word whose
difference lies from 288 to 702 brings NE up (section 3.6.3).

Each insert stage holds the woken queue's word (8 bits) and target (14
bits). The wake select keeps a start bank, picks the first two stages at or
after it, and loads them into the two offer registers as they empty, with
the queue number formed from the bank and word, and the target and lateness
taken against N there. A picked stage is cleared at its bank by a
registered pulse, and the banks picked in one cycle are left out of the next
pick. In the wheel, each insert search takes, in order, its retry, its
lane's insert, an activation and an offer. An offer that has waited 4
cycles holds its lane's insert back for one search, after an activation
that has waited 8 cycles, which holds lane 1's, so neither can starve.

A bank that is busy in every cycle would never be peeked. Each port sends
its sweep's request, for a peek or for a candidate's write, to the allocator
through a register, and the allocator counts the cycles in a row in which it
has given the bank an access. After 16, it books the cycle after next as a
sweep cycle, in which it grants no read, once no write is booked there. The
booking is a register beside the scoreboard and adds one term to the
bank-free test of the grant.

A record read with bad parity reaches the lanes with a flag beside the read
data. A visit goes on with the recovered record, and every other operation
writes the record back parked with its target 1,536 slots ahead and inserts
nothing. The sweep raises every word with bad parity and writes it back
parked in the same way, with N taken as its group of 16 slots, so that a
parked queue whose P has flipped is repaired.

3.6.1 Rate with every queue parked
----------------------------------

With every queue parked, each interval of a queue needs one visit and one
wake. The table below counts the resources per cycle at r returns and v
requests per cycle, against what the block has.

=============================  ==================  ==========  ===============
Resource                       Use per cycle       Capacity    At r = 2,
                                                               v = 1.8
=============================  ==================  ==========  ===============
Wheel lane grants              v                   2           1.8
Bank accesses of requestors    2r + 2v             16          7.6
Wake writes                    v                   16          1.8
Insert searches                v, deferrals and    2           1.8 and the
                               retries                         retries
Wake offers                    v                   2           1.8
Wake path of one bank          v / 16              1/6         0.11
=============================  ==================  ==========  ===============

A bank writes at most one wake in 6 cycles, because a wake of another word
waits for the 5-cycle window of the last one, so at 0.11 wakes per cycle
the wake path caps nothing. The lanes and the insert searches cap the
rate at 2 per cycle, as for queues in the wheel. What is left of each bank is
1 - (2r + 3v) / 16 = 0.41 of its cycles for peeks, so a pass of 256 words
takes about 620 cycles, plus the words read again after drops, about 650.
A queue is found within one pass of its target coming within 496 slots, so
at SLOT_CYCLES 2 a pass of about 325 slots wakes it before its target, and
at SLOT_CYCLES 1 a pass of about 650 slots wakes it up to about 150 slots
late. A late visit still advances NE from the old NE by I, and its next
target, I - 150 slots ahead, parks it again, so the request rate is v
whatever the lateness, while the lateness stays below the interval.

In the old rule a wake took a place in a lane window and a lane grant, and
was offered at most once in two cycles, so with every queue parked the lanes
needed 2v operations per cycle and the wakes capped v at 0.5 (run B2).

3.6.2 Size of the change
------------------------

The change was planned at about 3,740 cells. It measures 14,429 more cells
at synthesis, listed by unit below against release 1.1 (run S9) and the
build of run L2, because each of the 16 bank ports carries a copy of the
wake logic and the wheel needed the release changes of section 3.5 as well.

=====================  ===========  ===========  ========  =================
Unit                   Release 1.1  Run L2       Change    Main parts
=====================  ===========  ===========  ========  =================
ccu_bank_array         15,875       25,317       +9,442    per port: hold
                                                           register (63),
                                                           its two selects,
                                                           word registers and
                                                           compares, insert
                                                           stage, own N group
ccu_wheel              22,477       27,429       +4,952    second slot read,
                                                           buffer of 4 words,
                                                           macro pass-over
ccu_wake_select        459          1,147        +688      two picks and
                                                           offers
ccu_wheel_lane (2)     12,967       12,697       -270      wake entries gone
ccu_bank_alloc         9,562        9,172        -390      wake hold gone
Other units            16,202       16,209       +7
Total                  77,542       91,971       +14,429
=====================  ===========  ===========  ========  =================

The flops grow from 13,865 to 16,257, of which 2,190 are in the bank ports.
Placement holds 100,599 cells against 85,669, with the outline unchanged.

3.6.3 Drifted NE
----------------

A release that is deferred again and again reads no record, so its NE would
fall behind N until the lag wrapped modulo 16,384 slots and read as ahead.
Three accesses that the record gets anyway hold it instead (interface
specification, section 6.6):

* The compute stage of each intake lane compares N16 with the NE that it
  uses, read or forwarded, and writes a drifted NE as N16 - 81,920, 5,120
  slots behind N. With P from its own read, the limit ahead is 1,024 slots
  with P clear and 4,608 with P set. This adds an 18-bit subtract, two
  compares and a select to the NE field of the lane's result.
* The sweep raises a scheduled word with P clear whose NE lies 66 to 702
  groups ahead of N's group, and the port's hold register takes it with NE
  set to the group of N less 320 groups. Its write is quiet like a
  bad-parity rewrite: no insert stage, no window, and dropped when a
  requestor writes the word first, since that write brought NE up itself or
  was a visit's. The wake of a parked word 288 to 702 groups ahead takes NE
  from the same select.
* Each port counts the windows of 256 slots in a row in which its bank's
  releases were deferred (a flag and a 4-bit count), from a registered
  deferral flag per bank that the top level forms from the two lanes'
  deferrals and their banks, and one registered window pulse. From the
  ninth window each deferral sets the parked flag, and any deferral marks
  the pass as found. The run keeps bursts of deferrals, such as the second
  stepping's 2,000-cycle burst of its late run, from waking an idle sweep.

5,120 slots is 1,024 plus the largest interval, so a visit after the
bring-up clamps NE to 1,024 slots behind N exactly as it would have clamped
the old NE. The visit takes NE more than 1,024 slots ahead with P clear as
wrapped, since an entry comes at most that early, when a search went round
the wheel.

The change adds 1,336 cells, 105 of them flops, and 125.9 um2 at synthesis
(run N3 against N2): 858 cells and 82 flops in the bank array (the runs and
the quiet flags, less the bad-parity flags, which only the internal bench
reads now and synthesis drops), 94 cells and 23 flops at the top level, 116
cells in the intake lanes and 42 in the wheel lanes.

3.7 Area of release 1.3
-----------------------

The starting utilization counts the cells of the synthesized netlist, before
the scan flops replace the plain ones, against the frozen core of
47,486.9 um2. In release 1.2 (runs S11 and R2, the same netlist) the cells
took 12,561.6 um2 and filled the core to 54.85% with the macros. Their area
is listed below by unit, from ``flow/cell_counts.py`` on that netlist. The
flops are the plain flops that become scan flops after the floorplan, and
the clock gates are the instantiated ones.

=====================  ==========  ==========  ==========  ==========
Unit                   Flops       Clock       Logic       Total
                       (um2)       gates       (um2)       (um2)
                                   (um2)
=====================  ==========  ==========  ==========  ==========
ccu_wheel              1,128.9     16.8        2,482.8     3,628.4
ccu_bank_array         1,500.4     4.2         2,101.8     3,606.4
ccu_wheel_lane (2)     710.5       0.0         1,103.8     1,814.2
ccu_bank_alloc         168.5       0.0         880.7       1,049.3
ccu_intake_lane (2)    351.1       0.0         300.4       651.6
ccu_config             293.6       0.0         285.0       578.6
ccu_intake             261.6       0.0         293.0       554.5
ccu_req_out            262.4       0.0         201.3       463.8
ccu_wake_select        30.3        0.0         113.7       144.0
Other                  34.1        0.0         36.6        70.7
Total                  4,741.5     21.0        7,799.1     12,561.6
=====================  ==========  ==========  ==========  ==========

At 50% the cells may take at most 0.5 x 47,486.9 - 13,483.0 = 10,260 um2.
The second stepping adds about 270 cells, or some 35 um2, and synthesis
moves the area of nearly the same text by about 1%, so the plan for the
base is 10,100 um2 at most. That is 2,460 um2, or 20%, below release 1.2.

The changes considered are listed below with their saving, measured where
they were tried (the record of runs A1 to A3).

=========================================  ==========  =====================
Change                                     Saving      Status
                                           (um2)
=========================================  ==========  =====================
Synthesis at high effort                   about 320   Made
Request FIFO holds the 22 variable bits    about 140   Made
of a request word
Clock gates in place of the enable         619         Tried, not kept: 2,480
multiplexers of registers of 8 bits or                 more hold buffers
more, outside the allocator and the
register block, which the second
stepping patches
One wake path for the two banks of a       300 to 700  Not made
fence pair
Occupancy map of one full flag per slot,   about 900   Not possible in the
with valid bits in the wheel words                     64-bit word
Fractional cell sizes                      not         Not made
                                           measured
=========================================  ==========  =====================

The enable of a register is a 2:1 multiplexer on every bit, because no
ASAP7 flop has an enable pin, and 7,754 register bits have enables that are
shared by eight bits or more. A clock gate replaces the multiplexers of each
such set, at the cost of a deeper clock tree. With 982 gates the tree's skew
at CTS doubled, and the final layout carried 6,005 hold buffers against
3,526 without them, so the gates were not kept.

A fence pair of banks could share one sweep, hold register and insert stage,
since one bank's wake path is used at 0.11 wakes per cycle against its
capacity of one in 6. That saves about 200 flops per pair, but the pair's
wake path would then run at 0.22 against one in 6, so peeks that meet a
held candidate would be dropped more often and a pass would take longer.
The change needs its own review and its own measurement of the parked
workload, and was not made in this release. The occupancy map keeps a count
of 3 bits for each of the 1,024 slots, 3,072 flops. The plan's fallback of
a full flag per slot needs valid bits in the wheel words, and a word holds
exactly four entries of 16 bits (queue and lateness), so it has no room for
them without a narrower entry. The platform's fractional cell sizes are
barred because their pins crowd the router, and were not tried.

With the two changes that were kept, the cells take 12,108.0 um2 at
synthesis, and the core is filled to 53.89% at the floorplan. With the clock
gates as well it would be 52.53%. The budget of 10,260 um2 is not met, and
the planned size is corrected to 12,108 um2.

Release 1.4 adds 206.3 um2 for its mends: 80.4 um2 in run N2 (32 flops of
owed banks and their lookups in the allocator, the gates of the three
handshake outputs, and the wrapped-NE test of the visit) and 125.9 um2 in
run N3 for the drifted NE (section 3.6.3). The cells take 12,314.3 um2 at
synthesis, 54.33% of the core at the floorplan.

4 Memories
==========

The macros are listed below. Both have typical-only Liberty (0.7 V, 25 C), so
they are timed with a 10% derate, and every figure that rests on them is an
estimate. Their pins all lie on one edge, on M4. The project uses its own
behavioural models (sim/), because the kit's fakeregfile model has the wrong
ports and the kit's fakeram model ORs each write into the old word.

=============  ===================  =====  ==============  =========  ===========
Use            Macro                Count  Size (um)       Words      Ports
=============  ===================  =====  ==============  =========  ===========
State banks    fakeram_256x64       16     16.72 x 42.00   256 x 64   1 R or W
Rate wheel     fakeregfile_128x64   8      8.36 x 33.60    128 x 64   1 R, 1 W
=============  ===================  =====  ==============  =========  ===========

5 Floorplan
===========

5.1 Outline
-----------

The core is sized so that standard cells and macros fill 50% of it, with width
1.6 times height and the long edge north. The macros take
16 x 702.24 + 8 x 280.90 = 13,483 um2. With the plan's estimate of 8,000 um2
of cells the core is (13,483 + 8,000) / 0.5 = 42,966 um2, so the height is
sqrt(42,966 / 1.6) = 163.9 um and the width 262.2 um.

The first synthesis gave 10,239 um2 of cells, so the core is set as below.
The core is now held at this size, so that the floorplan does not move with
the cell area. The frozen RTL has 10,824 um2 of cells at synthesis and fills
the core to 51.2% at the floorplan, because the parking sweep came after the
outline was set.

=======================  ==========================  =====================
Item                     Value                       Derivation
=======================  ==========================  =====================
Core needed              47,444 um2                  (10,239 + 13,483) / 0.5
Core height              172.26 um                   sqrt(47,444 / 1.6), 638 rows
Core width               275.67 um                   1.6 x height, 5,105 sites
Die                      279.99 x 176.58 um          2.16 um margin
Starting utilization     49.95%                      as the floorplan counts it
=======================  ==========================  =====================

The RTL is frozen at this outline: a die of 279.99 x 176.58 um and a core of
275.67 x 172.26 um. Later RTL changes need a reason from a report, a review
or a failing test. The changes made since the freeze are listed below.

=========================  ==========================================  ============
Change                     Reason                                      Unit
=========================  ==========================================  ============
Turn of intake lane 1 on   Review row L6: with both intake lanes       Bank
a contested bank           saturating one bank, lane 0 always won it   allocator
                           and lane 1 could wait without limit.
Wakes at the bank          Review row S6: with every queue parked the  Bank ports,
                           wakes capped the rate at 1.167 requests     wake select,
                           per cycle.                                  wheel
Wake window of 5 cycles    Review row W17: a woken queue under a       Bank ports
                           stream of returns held back every other
                           wake of its bank (run B4).
Request FIFO of the        Starting utilization above 50% (runs A1 to  Request
variable fields only       A3).                                        output
=========================  ==========================================  ============

5.2 Macro placement
-------------------

The state banks stand upright in two rows of eight along the south edge. In
each row they form four pairs, mirrored so that the pin edges of a pair face
each other across a 25.2 um channel, while the backs of neighbouring pairs
abut. A row is then 4 x (2 x 16.72 + 25.2) = 234.6 um wide and the two rows
are 84 um tall. The four channels run north through both rows and hold the bank ports
and read registers, four banks to a channel. The wheel macros form four facing
pairs in the north-east, 33.6 um below the north edge, with the occupancy map
to their west. The intake, intake lanes, allocator and registers lie in the
north centre, between the pins and the channel mouths, with the wheel lanes and
the request output towards the north-east. Soft blockages keep logic out of the
macro gaps that carry no channel.

The wheel channels are 22 um wide, because they carry the wheel logic's
north-south nets as well as the macro pins, and at 18.4 um the easternmost
one had no spare track. During global placement the cell density in them is
held to 20%, and each bank's port registers and every gate fed from that bank
alone are fenced beside its macro, so that read bits cross a channel mouth
once. About 630 wires crossed each mouth of the 24 um channels, against
about 1,190 tracks. One mouth was still left a track short in global routing
after the allocator change, so the channels are now 25.2 um wide (runs R1
to R9). Both global placements are routability-driven, and swell the cells
where the routes would fill more than 90% of the tracks.

The allocator, the wheel lanes and the register block are held at 70%
placement density or less, so that the late change (about 300 cells) fits
without moving more than 1,000.

5.3 Pins
--------

The three wide interfaces are on the north edge, west to east: enq_*, ret_*,
req_*. Within an interface the handshake pins come first, then data from bit 0,
lane 0 before lane 1. This is the traffic manager's order and is frozen.
ts_*, clk, rst_n, scan_* and test_mode are on the west edge, north to south:
ts_clk, ts_rst_n, ts_time[0] to [23], clk, rst_n, scan_en, scan_in[0] to [15],
scan_out[0] to [15], test_mode. On the north edge the handshake pins of an
interface go lane by lane (for example ret_valid[0], ret_credit[0],
ret_valid[1], ret_credit[1]) ahead of its data.

6 Power grid
============

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps, and
an M8 and M9 mesh. M6 joins M8 through short M7 straps placed only where the
two cross. A direct M6 to M8 connection would put a via bar across the whole
core under every M8 strap, and its M7 landing blocks every vertical M7 track
in that row. Each macro brings VDD and VSS as M4 rails across its width, and
M5 straps over the macro pick them up and reach the core grid on M6. The
straps of each layer are listed below, with the width of one strap and the
pitch of a VDD and VSS pair.

=====  =========  ===========  ==========  ===================================
Layer  Direction  Width (um)   Pitch (um)  Joins
=====  =========  ===========  ==========  ===================================
M1     E-W        0.018        0.54        Cell supply pins, follow the rows
M2     E-W        0.018        0.54        M1 rails to M5
M5     N-S        0.12         2.16        M2 rails and macro M4 rails to M6
M6     E-W        0.288        4.32        M5 to M7
M7     N-S        0.288        10.8        M6 to M8, 7% of the M7 tracks
M8     E-W        2.0          6.0         M7 to M9
M9     N-S        4.0          30.0        Bumps to M8, one pair per column
=====  =========  ===========  ==========  ===================================

6.1 Bump sites
--------------

The supplies are fed at bump sites on a 30 um grid centred on the die, with
VDD and VSS in a checkerboard. Every column and every row of sites therefore
holds both rails. Under each column a VSS strap and a VDD strap on M9, 4 um wide and 2 um
apart, run the height of the core inside the footprint of a 16 um bump, and
each bump lands on the strap of its own rail. Sign-off takes each site as
four points 4 um apart along that strap, which together cover the footprint.
The floorplan script finds the straps under each site and writes these
points, and the sign-off configuration carries them. The site grid is
given in the integration notes.

6.2 Static drop
---------------

Static drop is held to 2% of 0.7 V (14 mV) per rail at TT. Sign-off adds the
stated 2.5 mW per state bank and 1.5 mW per wheel macro to the macros' own
Liberty power, so on the workload the banks draw 4.9 mW and the wheel macros
6.2 mW each. The block then draws 158 mW, or 225 mA per rail, and the eight
wheel macros put 71 mA into a row 34 um tall. That row is the hot spot of
both rails.

Each rail has 27 sites, which carry 8.3 mA on average and about 16 mA next to
the wheel row. Per rail, M9 gives 3.0 ohm per square north to south (4 um in
30 um at 0.4 ohm per square) and M8 gives 1.2 ohm per square east to west
(2 um in 6 um). A site of 16 mA feeding its 1,800 um2 share through this mesh
from a 16 um bump drops about (I R / 2 pi) (ln(24 / 8) - 1/2) = 2.9 mV, with R
the mean of the two sheets (1.9 ohm per square). The easternmost wheel macro
lies 8 to 16 um beyond the last column and is fed from the west only, which
about doubles that, so the mesh is given 6 mV. Below the mesh, a wheel
macro's 8.9 mA enters M7 at the five or six M8 crossings of each rail over
it (V7 arrays of 25 cuts, 0.33 ohm each) and reaches the macro's M5 straps
along M6, because at most one M7 strap of each rail lies over its 8.4 um
width. That path is given 5 mV, and the cell rails the remaining 3 mV. The
budget is listed below.

==================  ========  ===================================================
Layers              Budget    Carries
==================  ========  ===================================================
M9, M8 mesh         6 mV      Bumps to the mesh above each macro and cell row
M7 to M4            5 mV      Mesh to the macro rails and the cell-rail straps
M2, M1 rails        3 mV      Straps to the cell supply pins
==================  ========  ===================================================

The drop that sign-off read at the workload's power in the grid trial (run G1) is listed below.

=====  =========  ========  ================================================
Rail   Drop (mV)  Drop (%)  Worst place
=====  =========  ========  ================================================
VDD    7.33       1.05      Wheel macro 2 (u_wheel/g_bank[2])
VSS    8.11       1.16      Wheel macro 7, the easternmost (u_wheel/g_bank[7])
=====  =========  ========  ================================================

At wheel macro 7 the VSS drop is 5.7 mV in the mesh, 0.6 mV from M8 to M7
and 1.8 mV from M7 down to the macro's M4 rails. The cell rails add about
1 mV below their straps. The earlier grid, with VDD and VSS in alternate
columns 60 um apart, read 27.9 mV on VDD, most of it along M8 between the
last VDD column and the east wheel macro.

7 Clock tree
============

clk has one balanced tree from the west pin to a central trunk. The macros'
clock pins hang on the register tree, not on a separate macro tree. Clock gates
(``ccu_clock_gate``, an integrated clock gate whose test enable is scan_en) sit
beside their register groups. ts_clk has a small tree of its own. The targets
are listed below.

==============================================  ==================
Item                                            Target
==============================================  ==================
Clock-pin slew at TT                            60 ps or less
Port registers from the mean arrival            30 ps or less
Insertion delay at SS                           350 ps or less
==============================================  ==================

8 Test
======

All functional flops are scan flops, in 16 chains. The ts_clk flops form
chain 15 alone, so that no chain mixes clocks. Synchronizer stages stay
consecutive in their chain, and no chain ends on a first stage. scan_en is
buffered as a tree.

Each core chain takes one band of the die by cell count and runs east
through the upper half of its band and back west through the lower half, so
both of its ends lie near the scan pins on the west edge. The chains are
stitched by location after global placement, and ordered again once the
clock trees are built. A shift link between two clock leaves sees their
skew and the derate on the tree cells that the two clock paths do not
share, up to 30 ps at FF against the 12 ps that a link has in hand, so it
needs hold buffers. A link within a leaf needs none. Walking along each
chain, the later registers of a leaf that lie at most 24 places ahead are
therefore drawn up behind the first. Chain membership and lengths stay, and
most links stay where placement put their cells. Hold repair before
detailed routing pads the remaining links, the ports and the functional
paths with the kit's HB delay cells, which no other repair may use.

The chains are checked on the netlist that the router writes at the final
stage (``make scan-shift``). Each chain is traced back from its scan_out port
through scan flops, buffers and inverters to its scan_in port. The trace fails
on a chain that is empty, passes through other logic or mixes clocks, and on a
scan flop that lies in no chain. Every SDFH flop inverts, because it has only
QN, and hold repair adds inverter pairs to some links, so the length and
polarity of each chain are taken from the cells found. The simulation then
holds test_mode, scan_en, rst_n and ts_rst_n at 1, runs both clocks at
100 MHz and shifts 88 bits into every chain at once: 16 alternating bits, then
walking ones and walking zeros with gaps of 0 to 7 bits, each chain starting
at its own offset in that sequence. Every scan_out must give the bits back
after exactly its chain length, inverted where the polarity says so, and is
never unknown once the chain has been flushed. ``make scan-shift-negative``
ties the scan enable of one config register low in a copy of the netlist and
passes only if that chain alone fails.

9 Late change
=============

In the second stepping a release wins a bank against a return when its
lateness exceeds LATE_SLOTS, a new 4-bit field in RATE_CTRL[15:12] with reset
value 15. The base stepping already carries each wheel operation's lateness
into the allocator, which ranks wheel operations by it, and into the request
word, and it keeps RATE_CTRL[15:12] reserved. Both steppings are built from
one routed database: the second is a scripted change on the base's final
layout, and its RTL is the base RTL with a patch.

9.1 Timing of the priority
--------------------------

The plan ranked the late release against intake operations in the cycle in
which its lateness is seen. The base layout rules that out. Lateness is a
14-bit subtract and a saturating add in the wheel lane and reaches the
allocator about 550 ps after the clock edge at SS, while the intake requests
settle about 200 ps after it and feed the allocator's longest paths, which
leave about 60 ps of slack. The comparison is therefore registered. In each
cycle every wheel lane takes its oldest asking entry, and the allocator
decodes that entry's bank, if it is more than LATE_SLOTS late, into a mark
register per bank, which holds the mark to the end of its group of phases
2, 3, 0 and 1. The lane's grant settles later still (about 870 ps), so it
is not consulted, and a pick that was granted also marks its bank.

The mark acts through the scoreboard's per-bank terms, which come from
registers and settle early: in_free, which the intake picks read, and
wh_free, which the wheel picks read. A two-bit phase from the core reset
decides which of them a mark clears (specification, section 10). The intake
requests are not touched, so lane 1's turn, which reads them, lasts across a
closing, and no gate is added on the allocator's longest paths. The first
build of the change had withheld the requests themselves, which ended the
turn and let wheel write-backs take the one open cycle (design review, T8).

The phases follow from the access distances. A grant reads its bank in the
next cycle. An intake operation writes INTAKE_D + 1 = 6 cycles after its
grant and a wheel operation WHEEL_D + 1 = 9 cycles after, so modulo 4 an
intake operation granted in phase 0 uses the bank in phases 1 and 2, and a
wheel operation granted in phase p uses it twice in phase p + 1. A marked
bank gives intake operations phase 0 and wheel operations phases 2 and 3,
so the two never meet in the bank's cycles. A wheel operation granted in an
unmarked cycle of phase 0 or 1 still writes into the read or the write
cycle of a later phase-0 cycle, and with marks of one cycle a mix of late
and timely wheel operations shut intake out of a bank for good in the
allocator's unit bench (design review, section 6). Holding a mark to the end
of its group leaves such a grant only to a group that was unmarked from its
start.

The change costs the cells below, counted on the final netlist of run E21.
The threshold bits and the phase each have a buffer or a copy near their
loads, because they fan out across the allocator.

==================================  =======  ======================================
Part                                Cells    Function
==================================  =======  ======================================
LATE_SLOTS and its read back        36       4 registers, write and read decode,
                                             a buffer for each bit at the
                                             allocator
Lateness compare                    52       Carry out of lateness plus the
                                             inverted threshold, 8 entries, and
                                             the taps of twelve request, bank
                                             and age bits
Oldest asking entry and bank        62       Pick, lateness and bank of the
                                             oldest asking entry of each lane,
                                             the bank decoded in two halves
Phase                               11       6 registers: the count and two
                                             copies each of phase 0 and bit 1
Marks                               50       16 registers, one per bank,
                                             each held to the end of its
                                             group of phases
Scoreboard terms                    32       in_free and wh_free of 16 banks
Scan path                           26       A buffer after each new register
Total                               269      26 registers
==================================  =======  ======================================

The first build, which withheld the intake requests, cost 272 cells, 96 of
them in 16 four-bit compares of the pick's bank against the intake window's
banks (runs E1 to E14 and S5 to S7). Decoding the bank once into marks and
acting on the scoreboard's per-bank terms replaces the compares and the
duplicated bank registers.

9.2 Change on the routed layout
-------------------------------

``flow/eco_points.py`` finds the nets that the change taps in the base's
final netlist. Names alone are not safe there: layout optimization removed
inverter pairs and left nets under their old names with the opposite sense,
and timing repair swapped the inputs of gates. Each tapped net is therefore
chosen by its function. The synthesized and the final netlist are both
evaluated from the library's cell functions on 4,096 random values of every
input port, register output and macro output, which carry the same names in
both, and a net of the final netlist is taken only where its values equal
those of the synthesized port bit. A net that carries the complement is
taken behind a new inverter. Where no net matches, because the port's gate
was merged into its loads, that gate is built again from matched inputs,
and where its inputs do not match either, the script stops. The sign-off
command's equivalence check then proves the changed netlist.
``flow/eco_late.tcl`` then adds the cells to the base's final database. The
new registers are placed beside their logic, take the clock leaf and scan
enable of the nearest register of their unit, and join the scan chain of a
neighbouring register. Filler cells are taken out, the new cells are
legalized with every other cell locked, the touched nets are routed again
incrementally, and fillers are placed again. The macros, the grid and the
clock tree are not touched, and no existing cell moves.

The change is judged by its own sign-off configuration,
``signoff/ccu_eco.toml``, with the same limits as the base, the base's final
layout as its frozen start, and goals of at most 300 cells added and 1,000
moved. Signal routing ends at M7, so the layers M8 and M9 and the cuts V7 and
V8 carry supply alone and are frozen whole in that configuration. The
supply wires below them share their layers with signal routing, so
``flow/check_grid.py`` (``make eco-check-grid``) compares every special wire
and via of the two final layouts and fails on any difference. The second stepping's RTL and testbench are the base sources with
``eco/late_slots.patch`` applied, and its synthesized netlist serves only for
the equivalence check.

9.3 Bounds on a marked bank
---------------------------

The specification's bounds for a bank that late releases keep marked follow
from the access distances above, the phase, the two lanes and the sweep's
peeks. A phase-0 cycle c of a marked bank can take an intake operation when
no write falls in c + 1 or c + 6 and no peek holds c. A write in c + 1 comes
from a wheel grant in c - 8 (phase 0) or an intake grant in c - 5 (phase 3),
and a write in c + 6 from a wheel grant in c - 3 (phase 1). None of these
is granted while the bank is marked, so a bank marked in each of the 8
cycles before c can take an intake operation in c unless its peek holds c.
A peek holds the cycle after it is booked, so no grant reads the bank in
the cycle after that, the bank's run of accessed cycles restarts, and the
next peek is booked after 16 more accessed cycles. Peek holds of one bank are therefore at least 18 cycles
apart, and at most one of any three successive phase-0 cycles is lost.

An intake operation that stays the oldest ready operation of its lane is its
lane's pick in every usable phase-0 cycle, and by the turn rule it is
granted in the first or the second of them. Three successive phase-0 cycles
start at most 3 cycles after it became so and span 8 more, so it is granted
within 11 cycles. Between two grants of a lane that always holds a ready
operation for the bank there is at most one grant of the other lane and one
lost phase-0 cycle, which gives the gap of at most 12 cycles.

A return waits for its credit while the records ahead of it in its lane's
FIFO enter the intake window, one for each grant of its lane once the window
is full. With 8 credits a lane at most 7 records are ahead, so the return is
handed over at its lane's 8th grant at the latest, which comes with the 16th
usable phase-0 cycle. Sixteen usable cycles and the peeks among them take at
most 21 phase-0 cycles (5 peeks in 81 cycles), the last of them at most 3 +
80 = 83 cycles after the return reached its FIFO. The credit then follows as
for a return handed over at once, so the wait is the uncontended credit
latency plus 83 cycles. A config record behind at most 7 returns reaches the
head of its FIFO one cycle after the 7th grant, which comes with the 14th
usable phase-0 cycle, at most 3 + 68 = 71 cycles after it arrived (4 peeks in
69 cycles). It then waits at most 16 cycles for a request lane for its
response. Its answer therefore takes the uncontended config latency plus
71 + 1 + 16 = 88 cycles.

A pick marks the bank only in a cycle in which an intake operation is
granted it, or, in phase 1, where the write of the intake operation granted
in phase 0 is booked. Marks therefore come only while intake operations use
the bank, and a bank whose returns leave a phase 0 unused is free from the
next group. The steps above assume the bank marked in every cycle of the
wait; where a mark ends, the bounds for marks in any pattern apply.

The reference model's MarkedBank carries the rule for one bank, cycle by
cycle, with the pick of each cycle, the readiness of each lane's oldest
operation, the wheel's ask and the sweep's wish as free inputs. Its tests
search every state that it can reach from reset. For a bank that stays
marked in every cycle the search gives a wait of 11 cycles, a gap of 12 and
the 7th and 8th grants of a lane at most 67 and 79 cycles after an arbitrary
start, within the figures above. With the pick free in every cycle, which
covers any mix of late and timely wheel operations, no reachable cycle of
states keeps an always-ready intake operation waiting, and the worst figures
are a wait of 20 cycles for lane 0 and 28 for lane 1 (18 for a lane alone on
the bank), a gap of 21 cycles between grants of a lane, and a lane's 7th and
8th grants at most 127 and 143 cycles after an arbitrary start. These are
the specification's bounds for marks in any pattern, with the config
record's answer at 127 + 1 + 16 = 144 cycles over the uncontended figure.
With marks of one cycle the same search finds a 16-cycle loop in which
intake is never granted.

