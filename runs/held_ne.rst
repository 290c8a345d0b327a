.. ============================================================================
.. held_ne.rst : runs C3 to R7 of release 1.4
.. ============================================================================

==================================================================
Runs C3 to R7: NE held within the range that a visit reads
==================================================================

1 Runs
======

Run C3 is the corner bench (``tests/ccu_corner_tb.sv``, ``make corner`` and
``make eco-corner``) with new floods of 14,400 to 16,000 slots, on the RTL
of commit 7aeb9d6, where they failed, and on the mended RTL of commit
5042a6a, where they pass.
Run N3 lays out the mended base, after three placements whose global routes
kept single tracks over (section 3). Run E26 makes the second stepping on
N3's final database by its script. Run S16 is ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit d6a2984, and run R7
is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
0c0a426. Every layout run used 8 threads, and the corner runs 4
simulator processes side by side.

Run R6 of the record of runs C1 to R6 signed off the base of commit
36c22ba under the release bars and was ended by a restart of the machine's
environment during the second stepping's own checks. It was not repeated on
its commit: R7 takes its place on the mended RTL.

2 Defect, mend and tests
========================

2.1 The case
------------

A release that gets no bank within 16 cycles is deferred and inserted again
at N, and a deferral reads no record. With a return lane flooding the
queue's bank, the release is deferred every 12 to 24 slots, and NE stays
where it was while N runs on. After release 1.4's first mend, a visit read
NE as passed when it lay 2,048 slots or more ahead modulo 16,384 slots. A
lag of 14,337 to 16,383 slots still read as 1 to 2,047 slots ahead: the
visit was not eligible, added no token, and the queue waited for its old
target to come round.

2.2 The mend
------------

NE of a scheduled queue has drifted when it lies more than 5,120 slots
behind N, or further ahead than its target can lie (1,024 slots with P
clear, 4,608 with P set). Three accesses that the record gets anyway bring
a drifted NE up to 5,120 slots behind N (commits 8490beb and 5042a6a;
interface specification, section 6.6):

* every intake operation, from the record it reads or takes forwarded;
* the sweep of the bank, which runs on each deferral once the bank's
  releases have been deferred in nine windows of 256 slots in a row, and
  rewrites a drifted word it finds without an insert;
* the wake of a parked target passed by more than 5,120 slots.

5,120 slots is 1,024 plus the largest interval, so the next visit clamps NE
to 1,024 slots behind N exactly as it would have clamped the old NE. A visit
now also takes NE read more than 1,024 slots ahead with P clear as wrapped:
an entry comes at most that early, when the insert search went round the
wheel, and only a parity repair, which sets P, writes NE ahead. The lag then
stays below 15,314 slots while the sweep peeks each word of the bank at
least once in every 10,146 slots.

A first form armed the sweep on every deferral. The second stepping's late
run at seed 23 then counted 14 deferrals in its burst into bank 6 at
LATE_SLOTS 2 against a limit of 7: the deferrals of the run's first phase
(LATE_SLOTS 15) had armed the sweep, which then booked cycles of the busy
bank. A trial with the arming removed passed, with no deferral in that
burst. The run of nine windows keeps the burst of 2,000 cycles from waking
an idle sweep, and the late run at seed 23 passes again.

The model of the block (``model/ccu_model.py``) holds the same rules:
eligibility with P, the intake's bring-up, the sweep's drifted-word compare
and rewrite, and the wake's bring-up. A first model of the visit that took
any NE ahead with P clear as wrapped failed three of its wheel tests, in
which 4,095 queues due together fill the wheel from their target to the end
of the turn and the search places entries up to 492 slots early. That
showed the early entries, and the limit of 1,024 slots ahead came from it.
The model's tests pass (177).

2.3 Tests
---------

The corner run ``deferral_wrap`` keeps one queue in rhythm, floods its bank
with returns until N is past its target by the given number of slots, and
judges its next request: within 300 cycles of the flood's end, at lateness
15, and now also with the NE that the visit making the request writes,
which must be clamped to 1,024 slots behind its slot counter value. The
six floods of 14,400 to 16,000 slots are new. The bound of 300 cycles is
derived in the bench (returns in flight, the deferred entry's next release
and the request's path, about 100 cycles).

==========================================  =========================  ==========================
Flood (queue of bank 5 unless named)        C3 on 7aeb9d6              C3 on 5042a6a
==========================================  =========================  ==========================
14,400 slots of other queues, 80 slots,     3,969 cycles, late 0,      55 cycles, late 15,
SLOT_CYCLES 2                               NE not clamped             NE clamped
15,263 slots of other queues, 64 slots,     1,121 cycles, late 0,      55 cycles, late 15,
SLOT_CYCLES 1                               NE not clamped             NE clamped
16,000 slots of its own returns, 80         769 cycles, late 0,        65 cycles, late 15,
slots, SLOT_CYCLES 2                        NE not clamped             NE clamped
16,000 slots of other queues, 80 slots,     769 cycles, late 0         56 cycles, late 15,
SLOT_CYCLES 2                                                          NE clamped
16,000 slots of other queues, 64 slots,     384 cycles, late 0         58 cycles, late 15,
SLOT_CYCLES 1                                                          NE clamped
16,000 slots of other queues of bank 9,     769 cycles, late 0         56 cycles, late 15,
80 slots, SLOT_CYCLES 2                                                NE clamped
9,000 slots of other queues                 53 cycles, late 15         52 cycles, late 15
9,000 slots of its own returns              58 cycles, late 15         57 cycles, late 15
12,000 slots of other queues                53 cycles, late 15         56 cycles, late 15
4,000 slots of other queues                 53 cycles, late 15         56 cycles, late 15
==========================================  =========================  ==========================

In a run of the first form with debug prints, the sweep of bank 5 found
the queue's word drifted twice in the 15,263-slot flood and rewrote it, and
the visit then read NE 7,997 slots ahead, which it takes as wrapped; in the
flood of its own returns the returns brought NE up and the sweep wrote
nothing. The final form was not run with the prints.

The floods of 14,400 and 15,263 slots leave a lag that the visit alone
reads as passed, and in the flood of its own returns the returns bring NE
up, so none of them needs the sweep. The three floods of 16,000 slots of
other queues' returns do: they read as up to 1,024 slots ahead unless the
sweep has rewritten NE. They were added after the mutants of section 4 had
passed the others (commits d2b08e8 and 71e06fb). The whole corner bench of
commit 71e06fb on the RTL of 7aeb9d6 passes 10 runs and fails the 6 new
ones. The second stepping's corner list runs
the 14,400, 15,263 and 16,000-slot floods at LATE_SLOTS 15, and all pass.

On the mended RTL the internal bench passes its 12 runs and the second
stepping's its 14 (its late run at seed 23 among them), and the corner
bench of commit 71e06fb passes its 16 runs in each stepping. The interval sweeps give the least
rates of run S13 again: 1.801, 1.863 and 1.813 requests per cycle at 568,
1,138 and 2,260 slots (8 seeds each). The second stepping's late run over
32 seeds fails on 15 of 32 seeds on the RTL (17 pass), as before
(signoff/pending).

3 Layout
========

The mended RTL adds 1,336 cells and 125.9 um2 at synthesis (implementation
specification, section 3.6.3), and the channel fences of the bank array
hold about 1.5 points more of their area in cells (44.1% against 42.6% in
the south fence of banks 14 and 15). Global routing after the repair then
kept single tracks over, in places that moved with the netlist and the
placement setting:

====================================  ==========  ========  ======================================
Placement (RTL, route demand)         Overflow    SS setup  Edges over
====================================  ==========  ========  ======================================
RTL of 8490beb, 0.9                   2           +24.5     channel of banks 0 to 3 beside the
                                                            read select; band above bank 5
RTL of 8490beb, 0.85                  0           +29.8
RTL of 5042a6a, 0.85                  1           +28.6     pin edge of bank 14
RTL of 5042a6a, 0.8 (N3)              0           +37.4
RTL of 5042a6a, 0.75                  1           +48.8     square at (80, 80) um
====================================  ==========  ========  ======================================

Slacks are at global routing, in ps. Run N3 keeps the demand of 0.8 (commit
d6a2984). Its final layout has setup +39.5 ps at SS and hold +12.2 ps at FF
in the flow's own report, no router marker, 12,314.3 um2 of cells at
synthesis and 54.33% starting utilization. Run E26, the second stepping on
N3 by its script, added 296 cells and moved none, with setup +17.7 ps at SS
and hold +11.7 ps at FF in the flow's own report.

4 Sign-off
==========

Run S16 took 133 minutes at 8 threads. It built the base from
synthesis to the same DEF as run N3 and the second stepping to the same DEF
as run E26 (checked by md5), ran the project's own checks, wrote the views
and signed off both steppings with ``--record``. Every check of the base
passed but the mutants (28 passed; not applicable: frozen, antenna,
rebuilt, levels, record), whose draw the mend had moved:

::

  FAIL  mutants      1 of 2 items passed, 2952 s
        fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
        note: survivor 5 (all): rtl/ccu_req_out.sv:167: u_init_sweep.ready stuck at 1 ...
        note: survivor 6 (all): rtl/ccu_wheel_lane.sv:162: bit 2 of the value after 'if (defer_pick[e]) begin' stuck at 0 ...
        note: survivor 16 (all): rtl/ccu.sv:355: window_last[0] stuck at 1 ...
        note: survivor 20 (all): rtl/ccu_reset_sync.sv:16: u_core_reset.stage2 is never reset
        note: survivor 23 (all): rtl/ccu_wheel.sv:489: u_wheel.floor_base[0] stuck at 0 ...
        note: survivor 27 (all): rtl/ccu_park_sweep.sv:113: ... drift_early stuck at 0 in 'drift_early || drift_late' ...
        note: survivor 99 (control): rtl/ccu_park_sweep.sv:307: ... defer_window stuck at 0 as the condition of 'defer_run <= '0;' ...

Mutants 6, 16, 27 and 99 sit in the new logic. The first two and 99 change
only which sweep runs, and when, in floods of more than 2,300 slots, and
mutant 27 only what a pass longer than about 6,650 slots rewrites. The
testbench is locked, its incast run floods bank 5 for 900 cycles at most,
and at a release the check counts no other bench. Scratch copies of the RTL
with mutants 6, 16 and 27 applied by hand passed all 13 corner runs of
commit d6a2984; the two floods of 16,000 slots of other queues' returns
then added (section 2.3) fail on mutants 6 and 16 (next request after 769
and 384 cycles) and pass on the design. Mutant 99 lies in bank 9's sweep
and passed all 15 runs of bank 5; a flood of 16,000 slots of bank 9, added
after R7 had started (commit 71e06fb), fails on it (769 cycles) and
passes on the design (56 cycles). Floods of 16,000 to 30,000 slots at
SLOT_CYCLES 1 passed on mutant 27: in them a pass lasts about 6,650 slots,
so a rewritten NE is found again in the range that the mutant keeps. Only
a bank flooded while tens of its queues are woken in one pass would reach
it, and no run was written for that. The item stands in
signoff/pending (ccu:mutants) with its figure.

==========================================  ==================  ==================
Base                                        S13 (first mends)   S16
==========================================  ==================  ==================
Setup slack at SS / TT / FF, func (ps)      +60.0 / +277.5 /    +51.0 / +280.5 /
                                            +348.1              +354.5
Hold slack at SS / TT / FF, func (ps)       +28.4 / +17.7 /     +30.7 / +18.0 /
                                            +12.2               +12.1
Cells at synthesis / placed / routed        86,614 / 97,406 /   87,950 / 99,107 /
                                            100,963             103,428
Starting utilization                        54.06%              54.33%
Hold buffers (top-level names / all)        2,123 / 3,478       2,303 / 3,668
Static IR drop, worst rail                  1.16%               1.16%
Power at TT, workload (mW)                  160.4               161.2
Returns / requests per cycle, workload      1.839 / 1.847       1.842 / 1.844
Mutants caught, all / control               26 of 30 / 20       24 of 30 / 19
Least requests per cycle at 568 / 1,138 /   1.801 / 1.863 /     1.801 / 1.863 /
2,260 slots (8 seeds)                       1.813               1.813
==========================================  ==================  ==================

The second stepping of S16 passed every check but the mutants as well (28
passed; not applicable: antenna, rebuilt, levels, faults, record), with the
same survivors under its own numbers (6, 7, 16, 20, 23, 28 and control 99).
The frozen check found 296 cells added and none moved, resized or removed.
Its own checks passed but the late run over 32 seeds, which failed on 15 of
32 seeds (17 passed) on its RTL and on each netlist, with the failures of the record of
runs C1 to R6 (12 or 13 deferrals in the burst into bank 6 on 12 seeds of
the RTL, up to 16 on the netlists).

==========================================  ==================  ==================
Second stepping                             S15 (first mends)   S16
==========================================  ==================  ==================
Setup slack at SS / TT / FF, func (ps)      +19.7 / +277.3 /    +30.9 / +280.2 /
                                            +348.1              +354.5
Hold slack at SS / TT / FF, func (ps)       +21.8 / +12.4 /     +30.7 / +17.9 /
                                            +7.3                +11.7
Cells added / moved                         297 / 0             296 / 0
Cells routed                                101,260             103,724
Static IR drop, worst rail                  1.16%               1.16%
Power at TT, workload (mW)                  160.6               161.3
Mutants caught, all / control               26 of 30 / 20       24 of 30 / 19
Returns / requests per cycle at LATE_SLOTS  1.819 / 1.831       1.823 / 1.833
0, workload (2 seeds of intervals beside)
==========================================  ==================  ==================

The second stepping's interval cases at LATE_SLOTS 0 and 6 (``make
eco-late-loads``, run C3 on the mended RTL) gave the same least rates as
before: 1.801, 1.869 and 1.810 at 0, and 1.802, 1.870 and 1.814 at 6.

Run R7 took ``make signoff SIGNOFF_FLAGS=--release`` at 8 threads on a
clean checkout of commit 0c0a426, then the release commit, in 108 minutes. It
built both layouts to the same DEFs as S16 (md5). Its own checks passed,
the internal bench's 12 runs and 14 of the second stepping, the corner
bench's 15 runs in each stepping, the interval sweeps (least rates 1.801,
1.863 and 1.813), the scan shift through all 16 chains and the
target, grid and clock checks, but the second stepping's late run, which
failed on 15 of 32 seeds (17 passed) on the RTL and on each netlist.
Under the release bars both verdicts failed
on the open mutant rows alone, and the record check passed against S16's
figures:

::

  SIGNOFF FAIL ccu (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF FAIL ccu_eco (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

The corner runs of bank 9 (commit 71e06fb) came after commit 0c0a426
and were not part of R7; on that commit the corner bench passes 16 runs in
each stepping.

5 Unchecked
===========

No run drove a pass of the sweep longer than 10,146 slots, which at
SLOT_CYCLES 1 needs a bank accessed in nearly every cycle with more than 67
wakes in the pass; a release deferred again and again in such a bank can
still reach a lag that reads as up to 1,024 slots ahead. The same long pass
is what lets a parked target pass by more than 11,776 slots (interface
specification, section 6.7). No run drove a wake of a target passed by
more than 5,120 slots followed by deferrals, nor the intake's bring-up of a
parked record; the model's tests cover both rules, not their timing. The
bound of 91 slots between the deferrals of one release is derived, not
measured beyond the floods of section 2.3 (12 and 24 slots there).
