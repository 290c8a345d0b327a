.. ============================================================================
.. release_defects.rst : runs C1 to R6 of release 1.4
.. ============================================================================

=========================================================
Runs C1 to R6: five defects of release 1.3, release 1.4
=========================================================

1 Runs
======

Run C1 is the corner bench (``tests/ccu_corner_tb.sv``, ``make corner`` and
``make eco-corner``) on the RTL of release 1.3, where each of its runs for
the five defects failed. Run C2 is the same bench on the mended RTL of both
steppings, where all of them passed. Runs N1 and N2 lay out the mended base,
runs E22 to E25 make the second stepping on N2's final database by its
script, and run S13 is the sign-off of both with ``--record``. Run R4 signs
off the base with ``--release`` on S13's build, and runs S14 and S15 sign
off the second stepping of runs E24 and E25 with ``--record``. Run L1
traces the second stepping's late run and tries a change of its marks on
the RTL. Runs R5 and R6 are ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of commits a8292bd and 36c22ba. Every layout run used 8 threads, and the
corner runs 4 simulator processes side by side.

2 Defects, mends and tests
==========================

2.1 Outputs during a core reset
-------------------------------

ret_credit, enq_ready and req_valid came from registers that clear only at a
clk edge on the synchronized reset. After rst_n fell, and at power-up until
the first edge, they could stand high while the block was in reset. The
three outputs are now gated by the synchronized reset, which asserts with the
pin through the two asynchronous flops of the synchronizer (commit 27d1b9d).

The corner run ``reset_outputs`` starts from random register values and
judges the three outputs at 7 points with rst_n low: before the first clk
edge, 100 and 700 ps after a fall 300 ps past a rising edge, and with the
clock stopped for 90 ns. In C1 every point had a port open (for example
enq_ready 1 and req_valid 01, 100 ps after the fall). In C2 none had. The
four-state run's fault, which took the reset off enq_ready, now takes it off
the register behind the gate; the run still fails on it, in the
initialization sweep (commit 6c7371e).

2.2 Targets against the release pointer
---------------------------------------

Under load the release pointer trails N by up to 64 slots, and a visit kept
any target up to 1,023 slots after its own N. A target 960 to 1,023 slots
ahead could lie more than a turn after the pointer and was released a turn
early, and the visit found NE ahead and issued no request. A visit now parks
a target more than 959 slots after N, which puts every insert less than one
turn after the pointer (commit d45fce5). The wake's target is at most 512
slots ahead, a deferral's is N and a mark-active event's is the first
insertable slot, so none of them needed a change. The interface
specification, section 6.5, lists where each insert goes.

The corner run ``parked_overload`` sets every class to IMIN = IMAX = 1,050
slots at SLOT_CYCLES 2 (1.95 requests per cycle offered), marks all 4,096
queues active and keeps both return lanes busy. It judges every window of
three intervals from one interval after the last event.

==========================  ==============  ==============
Lowest 3-interval rate      C1 (1.3)        C2
==========================  ==============  ==============
Seed 1                      1.297           1.876
Seed 2                      1.284           1.886
==========================  ==============  ==============

2.3 NE past the wrap after long deferrals
-----------------------------------------

A deferral reads no record, and a visit took NE - N16 signed modulo 2^18, so
a target passed by more than 8,192 slots read as ahead. No visit meets a
true NE 2,048 or more slots ahead (959 after a reschedule, 1,536 after a
parity repair), so such a reading now counts as passed, and the visit clamps
NE to 1,024 slots behind N. The same compare in the sweep now counts a
target read 288 groups or more ahead as passed, since no parked target lies
more than 4,096 slots ahead, and a wake offer keeps a target only up to
1,024 slots ahead (commit d45fce5). The wake bound at SLOT_CYCLES 1 in
section 6.7 of the interface specification now holds with up to 107 wakes
in a pass (39 before), and at SLOT_CYCLES 2 with any number.

The corner run ``deferral_wrap`` keeps one queue at 80 slots in rhythm at
SLOT_CYCLES 2, floods its bank with returns until N is past its target by
the given number of slots, and judges its next request: within 300 cycles
of the flood's end, at lateness 15.

==================================  =======================  ====================
Flood                               C1 (1.3)                 C2
==================================  =======================  ====================
9,000 slots of other queues         14,769 cycles, late 0    53 cycles, late 15
9,000 slots of its own returns      14,769 cycles, late 0    58 cycles, late 15
12,000 slots of other queues        8,769 cycles, late 0     53 cycles, late 15
4,000 slots of other queues         53 cycles, late 15       53 cycles, late 15
==================================  =======================  ====================

A target passed by more than 14,336 slots could still read as up to 2,047
slots ahead at this commit. The record of runs C3 to R7 holds the mend of
that case and the floods of 14,400 to 16,000 slots that now test it.

2.4 Wheel lanes on one bank
---------------------------

Among wheel operations for one bank the later release won, lane 0 on a tie,
and lateness saturates at 15, so under overload lane 0 won every meeting and
lane 1's entries for that bank were only deferred. A lane whose first pick
loses a bank to the other lane's first pick is now owed the bank, and wins
their next meeting there (commit f9487ed). The allocator keeps an owed flag
and lane for each bank, 32 flops.

The corner run ``wheel_lane_share`` gives 25 queues of one bank intervals of
8 to 31 slots at SLOT_CYCLES 1 (1.54 visits per cycle offered) and judges
over 20,000 cycles that every queue gets at least a third of the mean and
that wheel lane 1 is granted the bank in every block of 1,000 cycles in
which it asks.

==============================  ==========================  ==================
Case                            C1 (1.3)                    C2
==============================  ==========================  ==================
Base                            394 to 442 a queue, lane    400 a queue, lanes
                                1 never granted             249 / 250 a block
Second stepping, LATE_SLOTS 12  nine queues below 67 (0     400 a queue, lane
                                to 49), lane 1 never        1 248 to 252
Second stepping, LATE_SLOTS 4   three queues at 0, lane 1   400 a queue
                                never granted
Second stepping, LATE_SLOTS 15  293 to 441 a queue, lane    400 a queue
                                1 never granted
==============================  ==========================  ==================

2.5 Marks of the second stepping
--------------------------------

A marked bank refused wheel operations in phases 0 and 1 whether or not an
intake operation wanted it, and any asking entry more than LATE_SLOTS late
marked it again, so a bank whose entries had become late stayed marked at
a quarter of its wheel rate. A late entry now marks its bank only in a cycle
in which an intake operation is granted the bank. In phase 1, where a mark
ends, the write of the intake operation granted in phase 0 stands for that
grant (commit ce66c20). A bank stays marked while intake operations use it
and is free from the next group once they stop.

Three forms were tried on the internal bench's late runs and the corner
runs. A rule that let a marked bank take wheel operations in phase 1 after
a phase 0 without an intake grant kept intake out of one phase 0 in three
(20 errors of the bench's phase-0 check). A rule that took the intake
operation's read of the bank, one cycle after its grant, missed the returns
that take a forwarded record and read nothing: the bursts gave 69 and 256
deferrals against 5 and 7. The rule above passed every run.

The corner run ``late_marks`` serves 14 queues of one bank at 40 slots
(0.350 requests per cycle offered), floods the bank with returns of its other
queues for 2,000 cycles and judges the 10,000 cycles from 4,000 cycles
after the flood. ``late_uniform`` runs all 4,096 queues at 2,100 slots and
SLOT_CYCLES 1 (1.95 offered) with a return on both lanes in every cycle and
judges every window of three intervals.

===========================================  ==================  ================
Case                                         C1 (1.3)            C2
===========================================  ==================  ================
late_marks, LATE_SLOTS 6, after the flood    0.250, all 2,500    0.350, none at
                                             at lateness 15      lateness 15
late_marks, LATE_SLOTS 0, after the flood    0.250               0.350
late_marks, LATE_SLOTS 15                    0.350               0.350
late_uniform, LATE_SLOTS 0                   1.701               1.895
late_uniform, LATE_SLOTS 6                   1.708               1.887
late_uniform, LATE_SLOTS 15                  1.934               1.931
late_uniform, base                           1.932               1.918
===========================================  ==================  ================

The bounds of section 10 of the interface specification for a bank marked
in every cycle hold unchanged while a bank stays marked. The model's search
over every reachable state gave tighter bounds for marks in any pattern, and
section 10 now gives them:

=============================================  ==============  ==============
Figure, marks in any pattern                   Release 1.3     Release 1.4
=============================================  ==============  ==============
Wait of the oldest ready op, lane 0 / lane 1   24 / 31         20 / 28
Wait of a lane alone on the bank               24              18
Gap between two grants of a lane               25              21
7th / 8th grant of a lane                      175 / 199       127 / 143
Config answer over the uncontended figure      192             144
=============================================  ==============  ==============

In the closed-bank case of the late test, a group after a phase 0 without an
intake operation starts unmarked until the next intake grant. The internal
bench now allows unmarked cycles only there (500 of 4,000 judged cycles in
the case at SLOT_CYCLES 2), and the testbench's floor for the wheel in that
case is 0.18 requests per cycle (3 operations in 16 cycles, measured
0.188) against 0.20 before. The unit bench of the allocator judges the
return's wait against 18 cycles (24 before) and measured 8.

2.6 Second stepping's loads
---------------------------

``make eco-late-loads`` runs two seeds of each interval case of ``make
intervals`` and the workload of the testbench on the second stepping, with
LATE_SLOTS written after the reset. The base's figures are those of the
interval sweeps of ``make signoff`` (8 seeds) and of its sign-off bench. The run was repeated on the
release's RTL after the restatement of run E24 and gave the same figures.

==============================================  ===============  ===============  ===============
Least requests per cycle                        Base             LATE_SLOTS 0     LATE_SLOTS 6
==============================================  ===============  ===============  ===============
2,048 queues at 568 slots, SLOT_CYCLES 2        see section 5    1.801            1.802
4,096 queues at 1,138 slots, SLOT_CYCLES 2      see section 5    1.869            1.870
4,096 queues at 2,260 slots, SLOT_CYCLES 1      see section 5    1.810            1.814
Workload, returns / requests                    1.839 / 1.847    1.819 / 1.831    1.825 / 1.837
==============================================  ===============  ===============  ===============

2.7 Mutants
-----------

With the outputs gated, mutant 20 of the sign-off command (the second
flop of the reset synchronizer without its reset) survives its bench: the
outputs close at the first clk edge after rst_n falls either way, and the
bench samples them only at edges. The sign-off command's figure is 26 of 30,
with mutants 5, 20, 23 and 24 left, against 27 of 30 in release 1.3. The
corner run ``reset_outputs``, which judges the outputs between edges, fails
on mutant 20 on both of its seeds (power-up with rst_n low: ret_credit 11,
enq_ready 1).

2.8 The second stepping's late run
-----------------------------------

The late run of the second stepping over 32 seeds (``make eco-late-sweep
eco-late-sweep-netlists``) fails on 15 seeds on the RTL and on 15 on each
netlist (runs S13 and E25). Most failures are the burst into bank 6 with
one wheel lane at LATE_SLOTS 2, where 12 to 16 deferrals meet a limit of 7
that the testbench derives from release 1.3's rule: there a bank closed at
the latest 7 cycles after a release came due, and only an intake operation
of the release's own queue could hold it after that.

Run L1 traced seeds 3 and 21 on the RTL with probes of the allocator. In the
16 cycles below (seed 3, bank 6, from 29,236 ns) the intake operations
granted in phase 3 before the mark write the bank in a phase 1, so each of
the first two marked phase-0 cycles has a write booked in its read cycle
(``wbusy`` bit 1) and takes no intake operation. With no phase-0 grant the
mark ends at phase 2, intake takes that cycle, its write shuts the wheel's
phase 3, and the bank is marked again. The wheel is granted the bank only in
the fourth group after the entry became late, and the entries due with it
are deferred after their 16 cycles.

::

   ph=3 mark=0 asks=1 in_bk=1 wh_bk=0 in_free=1 wbusy=00010010
   ph=0 mark=1 asks=1 in_bk=0 wh_bk=0 in_free=0 wbusy=00011001
   ph=1 mark=1 asks=1 in_bk=0 wh_bk=0 in_free=0 wbusy=00001100
   ph=2 mark=0 asks=1 in_bk=1 wh_bk=0 in_free=1 wbusy=00000110
   ph=3 mark=1 asks=1 in_bk=0 wh_bk=0 in_free=0 wbusy=00010011
   ph=0 mark=1 asks=1 in_bk=0 wh_bk=0 in_free=0 wbusy=00001001
   ph=1 mark=1 asks=1 in_bk=0 wh_bk=0 in_free=0 wbusy=00000100
   ph=2 mark=0 asks=1 in_bk=1 wh_bk=0 in_free=1 wbusy=00000010
   ph=3 mark=1 asks=1 in_bk=0 wh_bk=0 in_free=0 wbusy=00010001
   ph=0 mark=1 asks=1 in_bk=1 wh_bk=0 in_free=1 wbusy=00001000
   ph=1 mark=1 asks=1 in_bk=0 wh_bk=0 in_free=0 wbusy=00010100
   ph=2 mark=1 asks=1 in_bk=0 wh_bk=1 in_free=0 wbusy=00001010

L1 then kept a mark through phase 1 also where the bank is written in that
cycle, which is what keeps intake out of the phase 0 before it. On the RTL,
with the internal bench's model changed to match, the late run passed on 31
of 32 seeds, with 0 to 2 deferrals in bank 6. Seed 21 still fails: 4
requests of bank 9 report lateness 8 or more against a limit of 3, and each
comes from one of that case's 4 deferrals, which its own deferral limit of 5
allows. The interval cases at LATE_SLOTS 0 gave 1.803, 1.865 and 1.809
requests per cycle on 2 seeds, against 1.801, 1.869 and 1.810 without the
change.

The change was not made. The allocator does not keep the write of the
current cycle: its scoreboard holds writes 1 to 8 cycles ahead. The only
register of it is at each bank's port, 95 to 237 um from the marks in the
base layout, on 14 of 16 banks from an x1 or x2 flop. A copy in the
allocator takes 16 registers with their scan links, and the change already
adds 297 of the 300 cells allowed. The failures stay listed in
signoff/pending.

3 Layout
========

Run N1 laid out the mended base with the flow of release 1.3. Global routing
kept one M3 edge one track over its adjusted capacity, at (255.4, 88.9) um,
in the column east of the bank array just above its top edge. Of the nets
with a pin in x = 250 to 261 um, 743 crossed y = 89 um, 602 of them wholly
inside the wheel. South of the wheel row the wheel logic has only that
column, and its nets to the logic north of the array cross it where it is
narrowest. Run N2 holds a strip from 8 um below the array's top edge to the
wheel row, east of the array, to 35% placement density during global
placement (commit 198209e). The report lines are below.

::

   N1  gate: FAIL 1 gcell edges overflow by 1 tracks
       comment: capacity:29 usage:30 congestion:1
       bbox = (255.3600, 88.9200) - (255.9300, 89.4900) on Layer -
   N2  gate: 0 overflowing edges, overflow 0

=====================================  ==============  ==============
Figure                                 N1              N2
=====================================  ==============  ==============
Global-route overflow (edges)          1               0
Setup / hold at global route (ps)      +28.7 / +10.0   +45.1 / +10.1
Setup / hold, final (ps)               not reached     +50.4 / +12.3
Router's markers                       not reached     0
=====================================  ==============  ==============

4 Second stepping
=================

The change script needed three fixes on the new base. Its finder of the
response FIFO's read value now looks through inverters and hold cells in
front of the entries, a wheel-side scoreboard term with a single load is
accepted, and each bank's mark takes the intake grant from the next state of
the scoreboard register that books it, one net or two lane terms joined.
Run E22 added 314 cells, over the limit of 300. Run E23 selects the picked
entry's lateness first and compares it once for each lane, and picks the
bank bits in the polarity that most entries' nets carry: 294 cells added,
none moved, with setup +7.6 ps at SS and hold +7.0 ps at FF on the flow's
own report. The worst path runs from a phase flag through the gated intake
term and the wheel grant to a sweep counter.

Run S13's sign-off of E23 failed its equivalence and RTL checks: the next
state of all 16 marks differed from the synthesized netlist and the RTL.
Selecting the lateness first and comparing once is the same as comparing
each entry only while at most one entry is picked, which holds in every
state the design reaches but not in every state the checkers try, and so
is the pick of bank bits in the complement. The late run gave the same
figures on both netlists, seed by seed. Run E24 states the lateness of the
picked entry in the RTL as the script builds it (the OR of the picked
entries' lateness, then one compare), picks the bank bits in their true
sense again, and takes the threshold bits straight from the registers, now
that each feeds two compare gates instead of eight: 298 cells added, none
moved (commit 2bf42a0).

Run S14, the sign-off of E24 with ``--record``, proved 15 of the 16 marks
and found bank 15's next state unequal to the synthesized netlist. In bank
15 synthesis had joined one lane's term of the intake grant with the shift
from the scoreboard register after it, in a NAND2 in front of the next-state
gate, and the finder took that gate's output as a term of the grant, so the
mark also rose with a wheel write booked 6 cycles ahead. The finder now
follows a term into its gate where the shift itself is one of that gate's
inputs (commit 6490691). S14 was stopped after that result. Run E25, the
change on the same base with the mended finder: 297 cells added, none
moved, setup +8.8 ps at SS and hold +7.1 ps at FF on the flow's own report.

5 Sign-off
==========

Run S13 is ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads on a clean
checkout of commit 4390b64, which took 147 minutes. It built the base from
synthesis to the same DEF as run N2 and the second stepping to the same DEF
as run E23 (checked by md5), ran the project's own checks, wrote the views
and signed off both steppings. The base gave SIGNOFF PASS (29 passed) and
its figures were committed (commit 0d7d79a). The second stepping gave
SIGNOFF FAIL on its equivalence and RTL checks (27 passed; section 4), and
the second stepping's late run failed on 15 of 32 seeds (signoff/pending).
Run R4 is the sign-off of the base with ``--release`` on S13's build, from a
clean checkout of commit 0d7d79a: SIGNOFF PASS, 30 passed, the record check
among them. Runs S14 and S15 are the sign-off of the second stepping with
``--record`` on the layouts of runs E24 (commit 2bf42a0) and E25 (commit
6490691), on the working build, whose base is S13's DEF.

==========================================  ==================  ==================
Figure                                      S12, R3 (1.3)       S13
==========================================  ==================  ==================
Setup slack at SS / TT / FF, func (ps)      +42.1 / +296.3 /    +60.0 / +277.5 /
                                            +365.8              +348.1
Hold slack at SS / TT / FF, func (ps)       +29.1 / +18.1 /     +28.4 / +17.7 /
                                            +11.8               +12.2
Cells at synthesis / placed / routed        85,786 / 96,443 /   86,614 / 97,406 /
                                            100,488             100,963
Starting utilization                        53.89%              54.06%
Hold buffers (top-level names / all)        2,305 / 3,452       2,123 / 3,478
Static IR drop, worst rail                  1.16%               1.16%
Power at TT, workload (mW)                  160.6               160.4
Mutants caught, all / control               27 of 30 / 20       26 of 30 / 20
Least requests per cycle at 568 / 1,138 /   1.802 / 1.865 /     1.801 / 1.863 /
2,260 slots (8 seeds)                       1.812               1.813
==========================================  ==================  ==================

The base's worst setup path at SS runs inside the rate law of wheel lane 1
(``third`` to the new interval), and its worst hold path at FF is a scan
link in the allocator (``wh_flight_queue[5]`` to ``in_flight_queue[41]``,
+12.2 ps). Both steppings' verdicts are given in the README and the release
notes.

Run S15 gave the second stepping of run E25 SIGNOFF PASS (29 passed; not
applicable: antenna, rebuilt, levels, faults, record), and its figures were
committed in commit a8292bd. The equivalence and RTL checks
passed with scan held off (the RTL check rests 220 of 50,668 compare points,
all at macro pins, on 20,000 random cycles), and the frozen check found 297
cells added and none moved, resized or removed. The late run on E25's synthesized and final netlists
passed on 17 of 32 seeds each, with the same failures as on E23 (section
2.8).

==========================================  ==================  ==================
Second stepping                             S12, R3 (1.3)       S15
==========================================  ==================  ==================
Setup slack at SS / TT / FF, func (ps)      +41.4 at SS         +19.7 / +277.3 /
                                                                +348.1
Hold slack at SS / TT / FF, func (ps)       +11.8 at FF         +21.8 / +12.4 /
                                                                +7.3
Cells added / moved                         274 / 0             297 / 0
Cells routed                                100,762             101,260
Static IR drop, worst rail                  1.16%               1.16%
Power at TT, workload (mW)                  160.7               160.6
==========================================  ==================  ==================

S15's mutants are 26 of 30 caught and all 20 control mutants, with mutants
6, 20, 23 and 24 left. The second stepping's worst setup path at SS runs
from the intake phase flag of the late change (``late_intake_shut[0]``) to a
sweep counter of the allocator (``busy_run[52]``), and its worst hold path
at FF is the scan link into ``late_phase[0]`` (+7.3 ps).

Run R5 was ``make signoff SIGNOFF_FLAGS=--release`` at 8 threads on a
clean checkout of commit a8292bd. It built the base from synthesis in 4
minutes, its own checks passed but the interval sweep, and the sign-off
under the release bars gave SIGNOFF PASS (30 passed). The sweep had run one
simulation of its 24. Since the runner took a LATE_SLOTS option (commit
3516596), every line of its run list ended in a blank when none was given,
and ``xargs -L 1`` reads such a line as continued on the next, so all 24
lines became one run with seed 1's figures first. The other 23 left no log
and failed as "no figures":

::

   FAIL  queues=2048,slots=568,slot_cycles=2: 7 of 8 seeds failed
   FAIL  queues=4096,slots=1138,slot_cycles=2: 8 of 8 seeds failed
   FAIL  queues=4096,slots=2260,slot_cycles=1: 8 of 8 seeds failed

R5 was stopped there. The runner now adds the option only when given
(commit 36c22ba), and ``make intervals`` on the same RTL then passed all 24
runs with the least rates of S13 (1.801, 1.863 and 1.813). The second
stepping's load runs pass the option and were not affected. Run R6 is the
same command on a clean checkout of 36c22ba. Its own checks passed (the
internal bench's 12 runs, the corner bench's 10 and the interval sweep's
24), the base gave SIGNOFF PASS under the release bars (30 passed; not
applicable: frozen, antenna, rebuilt, levels), and the change script added
297 cells. A restart of the machine's environment then ended it during the
second stepping's own checks, before its sign-off. The record of runs C3
to R7 holds the release's later mend and its sign-off, which take its
place.

6 Unchecked
===========

The wake bound's premise at SLOT_CYCLES 1 (at most 107 wakes in a pass)
was not driven by any run; the deferral of more than 14,336 slots is driven
in the record of runs C3 to R7. The
bound on how long an active queue with a token goes without a request
(interface specification, section 9) holds while its release is not
deferred; under overload of a bank the corner run gives the measured
shares, and no run drove a bank into deferrals for longer than the floods
of section 2.3.
