.. ============================================================================
.. release_signoff_14.rst : runs M3 and S17 of release 1.4
.. ============================================================================

==========================================================
Runs M3 and S17: release 1.4 under the release bars
==========================================================

1 Runs
======

Run M3 is the sign-off command's mutant check alone, ``signoff run
signoff/ccu.toml --only mutants -j 7`` and the same for
``signoff/ccu_eco.toml``, side by side on commit cae620d, which holds the
locked testbench with its long-deferral test and the second stepping's
patch with refreshed offsets; signoff/pending still held the rows
ccu:mutants and ccu_eco:mutants. Run S17 is ``make signoff
SIGNOFF_FLAGS=--release`` at 8 threads on a clean checkout of commit
0e765b4, the release commit, which removes those two rows and declares
the bench's new time. The RTL, the constraints and the flow are those of
runs S16 and R7 of the record of runs C3 to R7.

2 The long-deferral test
========================

The locked testbench ends its wheel run with the task
``wheel_long_deferral``. At SLOT_CYCLES 1, one queue of class 2 in bank 5
with IMIN = IMAX = 0x0400 and BURST 8 is the only active queue. Just
after one of its requests, both return lanes carry returns of the bank's
other 255 queues in every cycle that the credits allow, for 15,800
cycles, so its release is deferred again and again and its NE falls about
15,700 slots behind N, where NE read modulo 16,384 slots would lie ahead.
The queue must request within 300 cycles of the flood's end, with lateness
15: its entry is offered again within 91 slots of its last deferral
(interface specification, section 6.6) and requests within 7 cycles of
its visit (section 9).

In the bench runs of run M3's commit, of S17 and of both steppings, the
run prints::

  INFO long deferral: queue 250 of bank 5 at 64 slots, flood of 15800 cycles, slot counter 8380 to 7918, 658 deferrals, next request 66 cycles after the flood with lateness 15

The wheel run at seed 11 takes 33,159 cycles by its INFO wheel line,
against 16,775 with the testbench of commit 2a3eedf (a bench run of that
commit on the same host), within its watchdog of 60,000 cycles.

3 Mutants
=========

Run M3 took 520 s (base) and 538 s (second stepping). In each stepping the
check caught 26 of 30 (86.7%, bar 85%) and 19 of 20 in control logic (95%,
bar 70%), with one more mutant proved equivalent. The test of section 2
caught mutant 6 (the bank of a deferral in wheel lane 0, bit 2 held at 0)
and mutant 16 (bit 0 of the last window held at 1) of the base, as 7 and
16 in the second stepping, both in the run test=wheel,seed=11. The item
that failed was the rows of signoff/pending, under which nothing failed
any more::

  FAIL  mutants      2 of 3 items passed, 520 s
        fail pending/*: nothing fails under the pending row ccu:mutants: remove the row
        note: survivor 5 (all): rtl/ccu_req_out.sv:167: u_init_sweep.ready stuck at 1 in 'hold_valid && ready', in the logic of u_req_out.resp_load
        note: survivor 20 (all): rtl/ccu_reset_sync.sv:16: u_core_reset.stage2 is never reset
        note: survivor 23 (all): rtl/ccu_wheel.sv:489: u_wheel.floor_base[0] stuck at 0 (Yosys's $dff, pin Q, bit 0 of 10)
        note: survivor 27 (all): rtl/ccu_park_sweep.sv:113: u_bank_array.g_bank[5].u_port.u_sweep.drift_early stuck at 0 in 'drift_early || drift_late', in the logic of u_bank_array.g_bank[5].u_port.u_sweep.drift_word
        note: survivor 99 (control): rtl/ccu_park_sweep.sv:307: u_bank_array.g_bank[9].u_port.u_sweep.defer_window stuck at 0 as the condition of 'defer_run <= '0;', in the logic of u_bank_array.g_bank[9].u_port.u_sweep.defer_run

The second stepping's survivors are 6, 20, 23, 28 and control 99, the
same faults under its numbers. Commit 0e765b4 removes both rows.

Mutants 27 and 99 lie in the logic that holds NE. Mutant 27 acts only in
passes of the sweep longer than about 6,650 slots, and the corner floods
of up to 30,000 slots did not catch it (record of runs C3 to R7). Control
mutant 99 acts only in floods of bank 9: the corner run deferral_wrap of
bank 9 catches it, and the testbench floods bank 5 only. The reasons for
mutants 5, 20 and 23 stand in the record of run M2.

4 Bench time
============

The design's JSON declares the time of the bench. Two runs of ``make
bench`` on a fresh clone of commit cae620d with no layout, with nothing
else running, gave the bench step 52 and 53 s, 16 of 16 items passed, and
two of ``make eco-bench`` 56 and 57 s. The twelve runs' own wall-time
lines add up to 23.4 s in the base and 26.1 s in the second stepping; the
rest is the build. The tests of commit 2a3eedf gave the base's bench step
53 s on the same host as well. Commit 0e765b4 declares 53 and 57 s, in
place of 44 and 33.

5 Sign-off
==========

Run S17 took ``make signoff SIGNOFF_FLAGS=--release`` at 8 threads on a
clean checkout of commit 0e765b4 in 136 minutes; CI ran beside it for its
first 25 minutes, at 4 threads. It built the base from synthesis to the
same DEF as runs S16 and R7 and the second stepping to the same DEF as
theirs (md5 of both 6_final.def). Both steppings are signed off under the
release bars::

  SIGNOFF PASS ccu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS ccu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutant check took 2,724 s in the base and 2,683 s in the second
stepping, at 26 of 30 and 19 of 20 in each, with the survivors of run M3.
The record check passed 24 of 24 items in the base and 21 of 21 in the
second stepping against the figures of run S16 in runs/signoff.csv, and
the bench's figures are those of S16 (1.842 returns and 1.844 requests per
cycle in the workload). The bench printed the long-deferral line of
section 2 in both steppings.

The project's own checks passed: the internal bench's 12 runs and 14 of
the second stepping, the corner bench's 16 runs in each stepping, the
interval sweeps (least rates 1.801, 1.863 and 1.813 requests per cycle at
568, 1,138 and 2,260 slots, 8 seeds each), the scan shift through all 16
chains of both steppings, the target, grid and clock checks, and the runs
of the pin, SLVT, route-gate, scan-shift, equivalence and grid checks on
inputs that must fail them. The second stepping's late run over 32 seeds
failed on 15 seeds on its RTL (1, 3, 5, 7, 8, 9, 11, 13, 15, 18, 21, 24,
25, 29 and 30) and on 15 on each netlist, 17 passing, as in runs S13, E25,
S16 and R7 (signoff/pending), so ``make signoff`` ended with an error::

  CNT_DEFER_BANK_9    worst 4         seed 21  LATE_SLOTS 2            1 seeds at this figure
  CNT_DEFER_BANK_6    worst 13        seed 15  LATE_SLOTS 2            2 seeds at this figure
  late sweep: 17 of 32 seeds passed

The run of the late run's report on a bad input (``make
late-sweep-negative``, which drops the figures of case b from seed 7)
depends on the late run and so was not run by ``make -k``. Its commands,
run by hand on S17's folder, made the report fail (exit status 1) with
``seed  7  FAIL  exit status 1, no BENCH PASS, no figures of case b``; the
target's own test expects ``seed  7  FAIL  no figures of case b``, which
only a seed that passes the late run prints, and seed 7 does not. The
target therefore fails while seed 7 fails the late run.
