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
ordering rules are given in the interface specification (doc/interface.rst).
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
Read return            ccu_bank_array                      3,000
Rate wheel             ccu_wheel, ccu_wheel_bank           20,000
Wheel lanes (2)        ccu_wheel_lane, ccu_rate_law        14,000
Request output         ccu_req_out                         1,500
=====================  ==================================  =======

One release lane cannot issue 1.8 requests per cycle, so RELEASE_LANES is 2 or
3, whichever comes nearer 50,000 placed cells. Each lane adds about 7,000
cells.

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
function is whole. The wheel is the largest unit, mostly the multiplexing of
the occupancy map for the release count read and the two insert searches. The
plan's fallback, a full flag per slot with entry valid bits in the wheel
words, would save about 4,000 cells and is not used.

3.5 Allocation as built
-----------------------

Each requestor offers a window of four entries, and the allocator grants at
most one per requestor in each cycle. A window refills the place freed by a
grant in the same cycle, so that four candidates are offered in steady state.
Each wheel lane holds one spare entry behind its window. When two wheel lanes
want one bank, the one with the larger lateness wins (lane 0 on a tie) and
the other takes its oldest entry in a bank that no other requestor picked.
The wheel hands the entries of a slot to the least loaded lane, at most two
per lane while the slot is on time, so that the first two requests of a full
slot leave in cycle 5 and the next two in cycle 6. Once the head slot is late
the lanes fill their windows for throughput.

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
the cell area. The current RTL fills it to 50.2% at the floorplan.

=======================  ==========================  =====================
Item                     Value                       Derivation
=======================  ==========================  =====================
Core needed              47,444 um2                  (10,239 + 13,483) / 0.5
Core height              172.26 um                   sqrt(47,444 / 1.6), 638 rows
Core width               275.67 um                   1.6 x height, 5,105 sites
Die                      279.99 x 176.58 um          2.16 um margin
Starting utilization     49.95%                      as the floorplan counts it
=======================  ==========================  =====================

5.2 Macro placement
-------------------

The state banks stand upright in two rows of eight along the south edge. In
each row they form four pairs, mirrored so that the pin edges of a pair face
each other across a 24 um channel, while the backs of neighbouring pairs abut.
A row is then 4 x (2 x 16.72 + 24) = 229.8 um wide and the two rows are 84 um
tall. The four channels run north through both rows and hold the bank ports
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
once. About 630 wires cross each mouth, against about 1,190 tracks.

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
an M8 and M9 mesh. M6 joins M8 through short M7 straps (0.288 um wide on a
10.8 um pitch, 7% of the M7 tracks) placed only where the two cross. A direct
M6 to M8 connection would put a via bar across the whole core under every M8
strap, and its M7 landing blocks every vertical M7 track in that row. Each macro gets its own strap connection to its supply
pins. The supplies are fed at bump sites on a 30 um pitch, VDD and VSS
alternating, given to sign-off as source points along wide M9 straps under each
pad.

Static drop is held to 2% of 0.7 V (14 mV) per rail at TT, with 2.5 mW per
state bank and 1.5 mW per wheel macro. The budget is split between the layers
as below.

==================  ========  =============================================
Layers              Budget    Carries
==================  ========  =============================================
M9, M8 mesh         5 mV      Feed points to the mesh crossings
M7 to M5 straps     5 mV      Mesh to the rail and macro straps
M2, M1 rails        4 mV      Straps to the cell supply pins
==================  ========  =============================================

An estimate from the placed grid, with the cells at an activity of 0.1 and
the macros at their stated power, gave 23.5 mV on VDD and 21.4 mV on VSS,
above the 14 mV limit. The sign-off drop on the workload's power decides.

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

All functional flops are scan flops, in 16 chains stitched by location after
global placement. The ts_clk flops form chain 15 alone, so that no chain mixes
clocks. Synchronizer stages stay consecutive in their chain, and no chain ends
on a first stage. scan_en is buffered as a tree.

9 Late change
=============

In the second stepping a release wins a bank against a return when its
lateness exceeds LATE_SLOTS, a new 4-bit field in RATE_CTRL[15:12] with reset
value 15. The base revision already carries each wheel operation's lateness
into the allocator, which ranks wheel operations by it, and into the request
word. RATE_CTRL[15:12] is reserved and reads as zero. The change therefore
adds four flops, a comparator per wheel lane and a priority term per bank in
the allocator.
