.. ============================================================================
.. parked_wake_rework.rst : wakes at the bank, runs P1 to R2
.. ============================================================================

=========================================================================
Runs P1, P2, L1 to L4, S10, S11, R1 and R2: every queue parked at 1.8
=========================================================================

1 Cause
=======

Run B2 left review row S6 open. With all 4,096 queues active at 1.8
requests per cycle, each interval is about 2,276 cycles, which lies beyond
the 1,023-slot wheel at SLOT_CYCLES 1 and 2, so every visit parks its queue
and every interval needs a visit and a wake. A wake was a whole wheel-lane
operation, offered at most once in two cycles, so the lanes would have
needed 3.6 operations per cycle and the wakes capped the rate. On release
1.1 the interval sweeps of this record gave:

==========================================  ===========  ===========  ===========
Case                                        Returns      Requests     Latest wake
==========================================  ===========  ===========  ===========
2,048 queues at 569 slots, SLOT_CYCLES 2    1.841 least  1.797 least  no parking
4,096 queues at 1,138 slots, 2              1.852 least  1.150-1.178  7,497 slots
4,096 queues at 2,276 slots, 1              1.860 least  0.848-0.855  8,729 slots
==========================================  ===========  ===========  ===========

2 Rule
======

A parked queue is now woken at its own bank. The sweep that finds it writes
its record back with P clear in a cycle that the bank's port leaves free, and
hands the queue to an insert stage, from which two offer registers feed the
wheel's insert searches. A wake takes no lane operation, so with every queue
parked an interval costs one visit and one wake write, as it costs one visit
with every queue in the wheel. The interface specification (section 6.7)
states the rule, the window in which intake writes of a woken record keep P
clear, the rates and the bounds. The implementation specification (section
3.6) derives the budget, and the reference model carries the rule
(``WakePort``) with tests at every offset of a return around a wake.

A fresh reading of the rule before the RTL found two ways to insert a queue
twice, one to lose it, one to stop a bank's sweep, and three wrong figures
(design review rows W1 to W11). All were fixed in the specification and the
model before the RTL was written.

3 Measured changes
==================

The first RTL to the rule gave 1.824 requests per cycle at 1,138 slots but
left 7 to 65 queues without a request in two intervals, and 1.56 at
SLOT_CYCLES 1. The debug counters of the internal bench showed why.

* The two insert searches were fully used: lane inserts 0.99, wakes 0.86 and
  retries 0.16 per cycle. Most retries came from lane 1's insert losing a
  wheel macro to lane 0's. Lane 1's search now passes over slots in lane 0's
  macro (review row W13). An offer now goes ahead of its lane's insert after
  4 cycles instead of 16 (row W12); after 1 cycle the rate fell to 1.62.
* At SLOT_CYCLES 1 the release pointer was held 17% of the cycles by a full
  buffer and read 0.82 slots per cycle, so N stood for 15% of the cycles.
  Three attempts followed:

  ========================================  ==========  =================
  Attempt                                   Requests    Outcome
  ========================================  ==========  =================
  Head counted late while the pointer       1.538       no gain, dropped
  trails                                                
  Lanes take the next slot's entries when   1.572       release latency
  the head is late                                      8 to 11 cycles at
                                                        SLOT_CYCLES 2
  Second slot read in the same cycle, next  1.802       kept (row W14)
  slot offered only when it is due and the
  pointer trails by 4 slots or more
  ========================================  ==========  =================

Run P1 is the interval sweep of commit 6a9590a (RTL of commit 1ee1ec6),
seeds 1 to 8 of each case, in the internal bench:

==========================================  ===========  ===========  ============  =========
Case                                        Returns      Requests     Latest wake   Release
                                                                      after target  latency
==========================================  ===========  ===========  ============  =========
2,048 queues at 569 slots, SLOT_CYCLES 2    1.843-1.849  1.799-1.801  no parking    7 cycles
4,096 queues at 1,138 slots, 2              1.840-1.848  1.866-1.873  1,622 slots   7 cycles
4,096 queues at 2,276 slots, 1              1.841-1.852  1.799-1.808  1,041 slots   7 cycles
==========================================  ===========  ===========  ============  =========

The offered load of the last two cases is 1.7996 per cycle, which the check
holds to 1.795. Run B2 of release 1.1 had three requests valid 8 cycles
after their slot came due. Their cause was not traced on the old release
path; on the new one no request of runs P1, P2 or S11 took more than 7
cycles. The testbench's parking run, at 1,125 slots (1.820
offered), gave 1.842 returns and 1.884 requests per cycle.

4 Layout
========

Runs L1 rebuilt the base from synthesis with the new RTL. Global routing
overflowed the mouth of the second bank channel by one track on 3 to 6
edges. The nets through the overflowing edges ran from gates in the channel
to gates just past its mouth: the sweep's next-state terms take the
requestors' reads and writes, so the fence rule (a gate whose inputs all
come from one bank) left them free, and they were placed north of the
mouth and crossed it twice. A per-port copy of N's group and wake
bookkeeping a cycle after the wake write took the compare and the stage
loads back into the fences. Run L2 adds a second rule, under which a gate
whose outputs all feed one bank's port joins its fence (4,855 gates), and
lets the fences reach 4 um past the array:

==================================  ==========  ============  ==========
Figure at global route              S9          L1            L2
==================================  ==========  ============  ==========
Gates in the bank fences            5,873       12,274        17,129
Fence fill                          18%         35%           42%
Track use                           31%         34% to 44%    29%
Overflowing edges                   0           2 to 1,158    0
Worst setup at SS (ps)              not read    +28.8 to +53  +55.6
==================================  ==========  ============  ==========

Wider bank channels (26.4 and 27.6 um) and a lower placement density were
tried in runs L1 and moved the overflow without removing it.

Run L2's final stage then failed the plan's clock insertion target: 359 ps
mean and 384 ps at most at SS against 350. The tree had grown from 9 to 11
to 13 levels with 16,260 sinks, and its leaf clusters held 15 to 18 sinks
against 24 before, bounded by their 40 um diameter.

Run L3 builds larger leaf clusters, of up to 30 sinks within 50 um, and
buffers the trunk every 80 um instead of every 60 um. The tree has 9 to 11
levels again, and the run closes at the final stage:

====================================  ==========  =============
Figure at the final stage             L2          L3
====================================  ==========  =============
Setup at SS, flow's timing (ps)       +57.3       +41.4
Hold at FF, flow's timing (ps)        +11.0       +12.1
Clock insertion at SS, mean / worst   359 / 384   311.5 / 323.7
Clock slew at TT (ps)                 not read    49.0
Global-route overflow                 0           0
Router markers                        0           0
Routed cells                          112,572     111,012
====================================  ==========  =============

The synthesized netlist has 91,971 cells, the placed design 100,599 and the
routed one 111,012, against 77,542, 85,669 and 91,528 in release 1.1; the
implementation specification (section 3.6.2) lists where the 14,429 placed
cells came from.

5 The second stepping's netlist
===============================

Run S10 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit ae6bb18, with L3's layout. The base ended SIGNOFF FAIL on mutants
alone (24 of 30 with the testbench of that commit; the next commit's
testbench catches 27 of 30). In the second stepping, the late run failed on
all 32 seeds on the synthesized netlist, while it passed on RTL. The run
was stopped there, before the second stepping's sign-off.

The four-state simulation of seed 1 was probed on the netlist's registers.
At about 6,460 ns lane 1's write stage held a valid insert whose found flag
and slot were unknown; from there the release buffer, the landing words and
the wheel macros' enables went unknown, and the request outputs after them.
Lane 1's slot search passes over the slots in lane 0's macro (review row
W13) and took lane 0's pick of the same stage whether or not lane 0 had a
search there. Lane 0 was idle, and its search registers, which have no
reset, held unknown values since reset. On silicon such a stale pick can
only make lane 1 pass over a slot for no insert; in the RTL simulation an
unknown condition takes the branch that passes over nothing, so no RTL run
could show it. Only a valid
search now counts as found (review row W16, commit cd09a50); seeds 1 and 2
of the late run then passed on the new synthesized netlist.

The change moved the interval figures by at most 0.003 (run P2, 8 seeds a
case, release latency 7 cycles in all 24 runs):

==========================================  ===========  ===========  ===========
Case                                        Returns      Requests     Latest wake
                                                                      after target
==========================================  ===========  ===========  ===========
2,048 queues at 569 slots, SLOT_CYCLES 2    1.843-1.848  1.798-1.800  no parking
4,096 queues at 1,138 slots, 2              1.838-1.851  1.865-1.875  1,629 slots
4,096 queues at 2,276 slots, 1              1.840-1.847  1.796-1.805  1,030 slots
==========================================  ===========  ===========  ===========

It also changed synthesis (90,585 cells against 91,971), and global routing
of run L4 overflowed one track on 2 edges at the west end of the 1.2 um slot
that the two bank rows leave between the macros of the second bank column.
The nets through it, read from the failed database, carried read data of
banks 10 and 11 from the third bank channel, buffered along the slot's
height, to the read-data selects north of the second channel's mouth. The
slot is now closed to global routes on M2 to M4, the layers that the macros
block (flow/global_route.tcl), and run L4 then closed with no overflow:

====================================  =============  =============
Figure at the final stage             L3             L4
====================================  =============  =============
Setup at SS, flow's timing (ps)       +41.4          +49.7
Hold at FF, flow's timing (ps)        +12.1          +11.9
Clock insertion at SS, mean / worst   311.5 / 323.7  300.3 / 324.1
Clock slew at TT (ps)                 49.0           49.9
Global-route overflow                 0              0
Router markers                        0              0
Routed cells                          111,012        110,279
====================================  =============  =============

6 The second stepping on the new base
=====================================

The late change then stopped on the new base: the register after which it
entered the allocator's scan chain, wh_flight_valid[0], drove no scan input
there, directly or through hold buffers. The change now takes the first of
a short list of registers whose output reaches a scan input (it took
wh_flight_valid[1]). The change's rebuilt gates took a tie cell for each
constant input, 12 of them, and the change added 303 cells against the goal
of 300; one tie cell of each kind per unit now serves all of that unit's
constant inputs, and the change adds 292 cells (commit e75e9a9).

The second stepping's own checks on that layout passed but for one run of
the internal bench: in the incast case at seed 13, two parked queues of
bank 11 had their third request 2 slots short of the parked interval after
their second. Internal probes of the run gave, for queue 199:

==================  ==========  ==========  ==========
Event               Cycle       Slot        Target
==================  ==========  ==========  ==========
Second visit        28,285      3,849       3,847
Wake offer taken    36,487      4,813       4,877
Third visit         37,006      4,877       4,877
==================  ==========  ==========  ==========

The insert search had put the second visit two slots past its target, past
slots that the other queues of the case had filled, and the third visit
kept to the NE chain (3,847 + 1,030), as specified. The testbench's check
assumed the second visit on its target. It now counts from the cycle in
which the queue's mark-active event was accepted, which bounds the third
visit from below by 1,093 slots whatever the placement of the visits
before it (commit 850b53b). Its resolution is the event's compute latency,
about 2 slots in this run. With the parked interval cut by 6 slots in the
rate law, the check fails on three queues, 2 slots early. A wake target
moved 3 or 8 slots early is not seen by it: the third requests came no
earlier (the visit's eligibility test against NE is the likely reason; it
was not traced). The internal bench's wake probe compares a wake's insert
target with the parked record's target; it was not run on these changes.

On that layout the second stepping's late run passed all 32 seeds on RTL,
on the synthesized netlist and on the final netlist.

7 Run S11
=========

Run S11 took the steps of ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 850b53b, with the base and the second stepping side by
side once the base layout was built (its final DEF is the same file as run
L4's). The project's own checks passed on both steppings. The second
stepping's sign-off failed two checks: its equivalence with the synthesized
patched RTL and the sign-off's RTL comparison found 17 registers whose next
states differ, the 16 late_mark registers and write_busy[68]. The base's
sign-off was stopped by the machine's out-of-memory killer (11 GB resident)
while another layout run and an equivalence check ran beside the two.

The late run had passed all 32 seeds on both netlists, and signatures of
4,096 random states, plain or biased, gave the same next states on both
netlists: the faults lay in states that random values do not reach. They
were in the tap finder (flow/eco_points.py):

* A tapped net was matched to a layout net by its signature alone. Bit 0
  of the bank of lane 1's window entry 1 (point wh_bank(20)) was matched to
  a net inside the allocator that also depends on the intake lanes'
  registers and carries the same value in every random state tried: the
  cone of late_mark[0] depended on 828 sources in the layout against 286 in
  synthesis. A net of the layout is now taken only where it depends on the
  same sources as well, and wh_bank(20) is now taken from a top-level net
  with the same sources.
* Inputs of rebuilt gates that random sources leave constant were tied: the
  lateness bits of the wheel window are one in nearly every random state.
  Only nets that synthesis ties get a tie cell now, and a net that no layout
  net carries is rebuilt from its driver, up to 3 gates deep. With the
  first fix no gate needs rebuilding.
* An inverter on bank 8's intake register that feeds only that register's
  next state was taken for an intake-side load and moved onto the gated
  term, which changed write_busy[68]. An inverter or buffer that feeds the
  next state is now left alone, or copied where it feeds the intake side
  too.

With commit 29cf02a the equivalence check and the RTL comparison of the
second stepping pass, and the change adds 270 cells. The base's sign-off
and the second stepping from the change on were then run again on the same
checkout and base build, which commit 29cf02a leaves as it was, one beside
the other and with nothing else running.

The two sign-off runs ended as listed below. Side by side they again took
more memory than the machine has, and the second stepping's was stopped
and then run alone.

=================  ==========================================================
Stepping           Verdict
=================  ==========================================================
Base               SIGNOFF PASS: 29 passed; not applicable: frozen, antenna,
                   rebuilt, levels, record
Second stepping    SIGNOFF PASS: 29 passed; not applicable: antenna, rebuilt,
                   levels, faults, record
=================  ==========================================================

The main figures of the run are listed below; runs/signoff.csv holds the
recorded ones.

==================================  =========================  =========================
Figure                              Base                       Second stepping
==================================  =========================  =========================
Setup slack at SS / TT / FF (ps)    +63.6 / +260.3 / +340.2    +58.9 / +261.4 / +340.2
Hold slack at SS / TT / FF (ps)     +30.6 / +19.4 / +12.5      +31.8 / +19.4 / +12.5
Workload returns / requests         1.842 / 1.842              1.842 / 1.842
Parked returns / requests           1.844 / 1.883              1.844 / 1.883
Cells synthesized / routed          90,585 / 110,279           90,612 / 110,549
Cells added / moved                 none                       270 / 0
Mutants, all / control              27 / 19                    26 / 19
Power at TT (mW) / IR drop          161.4 / 1.16%              161.5 / 1.16%
==================================  =========================  =========================

The base against release 1.1 (run S9) is listed below.

=====================================  ===============  ===============
Base figure                            Release 1.1, S9  Release 1.2, S11
=====================================  ===============  ===============
Cells at synthesis                     77,542           90,585
Cells routed                           91,528           110,279
Hold buffers (cells named hold)        5,730            5,514
Setup slack at SS, func / shift (ps)   +54.2 / +3,041   +63.6 / +3,040.8
Hold slack at FF, func (ps)            +12.2            +12.5
Hold slack at SS, shift (ps)           +34.6            +30.6
Power at TT, workload (mW)             158.7            161.4
=====================================  ===============  ===============

The worst setup path at SS now runs from a wheel lane's stage register
(g_wheel_lane[1].u_lane/stage[4][23]) into the rate law's first stage
(u_rate_law.first[5]), and the worst hold path at FF from a wheel lane's
spare register into the release buffer (u_wheel/buffer_entry[56]). In the
second stepping the worst setup path at SS starts at the change's
late_intake_shut[0] register and ends at wheel lane 0's older[12], at
+58.9 ps. The change costs no setup margin against release 1.1, so no path
was traced further. The layout picture in doc/layout.png is run L4's base,
the same DEF as run S11's.

The runs with the release bars followed (section 8).

8 Release runs R1 and R2
========================

Three changes followed run S11. None touches the RTL, the constraints or the
flow, so the layouts of both steppings are the same files as in run S11.

* The interval case at SLOT_CYCLES 1 now runs 4,096 queues at 2,260 slots
  instead of 2,276 (commit ed211fb). At 2,276 slots it offered 4,096 /
  2,276 = 1.7996 requests per cycle, its check held it to 1.795, and runs P2
  and S11 measured 1.796 to 1.805. At 2,260 slots it offers 1.8124 and is
  held to 1.8. The case of 2,048 queues at 569 slots is kept as it stands.
  It offers 1.7996 as well, so a window of whole intervals cannot show 1.8
  there, and its check still holds it to 1.795.
* The testbench's parking run gained two phases for intake writes that land
  right behind the sweep's peek of a parked queue (commit 860882a). In the
  first, each bank takes a return in every third cycle on a fixed lane, so
  that the sweep peeks one word in three and each peek has a write behind
  it, and the returns are placed so that in every bank one raising peek is
  followed by a return of its own queue. A return lost by the wake leaves
  the queue's average about 64 off, which moves its next interval by about
  16 slots at DEC_GAIN 16, and each request gap is compared with the
  model's AIMD within 6 cycles. In the second, a woken queue that takes
  every return keeps its window open and holds back the wake of a second
  parked queue of its bank, placed just before it in the sweep's order;
  under the peek and window rules of section 6.7 of the interface
  specification that queue is woken a few cycles after the returns stop and
  must be visited within 12 cycles of its target with lateness 0. This
  check rests on the exact rules of that section, not on its bound of 8,191
  slots. The phases add 26,349 cycles to the run (106,445 against a
  watchdog of 120,000).
* The second stepping's late run first compares every bank with bank 0 at
  LATE_SLOTS 15 (commit 674e6ae). No bank is marked then, and no rule
  depends on the bank number, so each bank, from a core reset and given the
  same 32 mark-active events, must issue bank 0's requests in the same
  cycles with the same counts and lateness and end with the same CNT_DEFER.
  The check compares banks with each other, not with a figure of the
  specification, so a fault that hits every bank alike passes it.

Each new check was seen to fail on the mutant that it was written for,
applied by hand to the RTL. Mutants 102 and 26 were run in the simulator
and in Verilator, in both steppings, and mutant 27 in the simulator:

=================================================  ================================================
Mutant of run S11                                  Failure
=================================================  ================================================
Control 102: bank 6's fresh flag stuck at 0        request gap 3,246 cycles after a visit, against
                                                   3,219 to 3,222 from the model's average
26: bank 2's capture of a write in flight          the parked queue behind a woken one visited 172
inverted                                           cycles after its target, lateness 15
27 (second stepping): bank 1's held mark           bank 1's CNT_DEFER 59 against bank 0's 38, and
inverted                                           a request 118 cycles later with lateness 15
=================================================  ================================================

Run R1 took ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout
of commit ed211fb, which holds the first change alone. It built the base's
final DEF to the same file as run S11, every own check of both steppings
passed, and the base reached SIGNOFF PASS under the release bars (30
passed; not applicable: frozen, antenna, rebuilt, levels), its record check
among them. The second stepping's sign-off found the disk full, filled by
the build folders of earlier runs, and every check that exports its layout
ended in an error; the run was not repeated at that commit.

Run R2 took the same command on a clean checkout of commit 860882a, with the
disk cleared first. It built both layouts to the same DEF files as run S11,
every own check of both steppings passed, and both steppings reached SIGNOFF
PASS under the release bars:

=================  ==========================================================
Stepping           Verdict of run R2, release bars
=================  ==========================================================
Base               SIGNOFF PASS: 30 passed; not applicable: frozen, antenna,
                   rebuilt, levels
Second stepping    SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt,
                   levels, faults
=================  ==========================================================

The record check compared the figures with those of run S11 in
runs/signoff.csv and found all within their tolerance. The figures that
differ from run S11 are listed below; timing, power, IR drop, cells and
DRC are the same.

==================================  ====================  ====================
Figure                              Run S11               Run R2
==================================  ====================  ====================
Parked returns / requests           1.844 / 1.883         1.842 / 1.887
Mutants, base, all / control        27 / 19               28 / 20
Mutants, second stepping            26 / 19               28 / 20
Least requests at SLOT_CYCLES 1     1.796 (2,276 slots)   1.811 (2,260 slots)
==================================  ====================  ====================

The parked figures moved because the new phases draw random numbers ahead
of the parked workload. Mutant 5 (6 in the second stepping) and mutant 23
survive in both steppings, and mutant 13 was proved equivalent. The
interval sweeps of run R2 gave:

==========================================  ===========  ===========  ===========
Case                                        Returns      Requests     Latest wake
                                                                      after target
==========================================  ===========  ===========  ===========
2,048 queues at 569 slots, SLOT_CYCLES 2    1.843-1.848  1.798-1.800  no parking
4,096 queues at 1,138 slots, 2              1.838-1.851  1.865-1.875  1,629 slots
4,096 queues at 2,260 slots, 1              1.842-1.852  1.811-1.819  1,126 slots
==========================================  ===========  ===========  ===========

The release latency was 7 cycles at worst in all 24 runs. The second
stepping's late run passed all 32 seeds on RTL and on both netlists, with
the closed-bank figures of run S11 (credit gap 8, credit wait 62, LATE_SLOTS
write answered in 60 cycles).

The last lines of the two sign-off runs of R2, and the worst paths of the
base's timing reports (timing/func/SS/setup.rpt and timing/func/FF/hold.rpt
of its sign-off folder, slack in ns), read::

  SIGNOFF PASS ccu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS ccu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

  setup SS  clk     g_wheel_lane[1].u_lane/stage[4][23] -> g_wheel_lane[1].u_lane/u_rate_law.first[5]   0.0636
  setup SS  clk     u_intake/port_data[66] -> u_intake/g_lane[1].owed[1]                                0.0638
  hold  FF  ts_clk  ts_time[2] (input) -> u_time_sync/time_gray[2]                                     0.0125
  hold  FF  clk     g_wheel_lane[0].u_lane/spare[15] -> u_wheel/buffer_entry[56]                        0.0126
