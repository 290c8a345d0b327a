.. ============================================================================
.. release.rst : contents and verdicts of release 1.4
.. ============================================================================

===============================
Manihiki-CCU release 1.4
===============================

1 Contents
==========

Release 1.4 is the hand-off of the CCU block to chip integration, at the
commit that section 3 names. It holds two steppings of one block, ``ccu``,
built from the same sources:

* The base stepping, in which a return beats a release on a state bank.
* The second stepping, in which a release more than LATE_SLOTS slots late
  (RATE_CTRL[15:12]) marks its bank against a return granted it, and the
  marked bank then takes returns in one cycle of four and keeps the other
  cycles for wheel operations. Its RTL and testbench
  are the base sources with the patch eco/late_slots.patch, and its layout is
  made by script on the base's routed database, with the macros, power grid
  and clock tree frozen.

The release contains the RTL, the testbench and the internal-check bench,
the reference model, the constraints of the modes func and shift, the
synthesis, floorplan, grid, scan, placement, clock-tree, routing, repair and
change scripts, the sign-off configuration of both steppings, and the
documents: the interface specification, the implementation specification,
the integration notes, the design review and the run records. No generated
view is committed; every one is rebuilt as section 6 describes.

2 Changes from release 1.3
==========================

Release 1.4 mends five functional defects of release 1.3, four in the base
and one in the late change (design review, section 9). Both steppings
change, and with them all views (integration notes, section 7).

* Handshake outputs in a core reset (row D1). ret_credit, enq_ready and
  req_valid are gated by the synchronized reset, so they are low from the
  moment rst_n falls, with or without a clock, and at power-up while rst_n
  is low (interface specification, section 8.1).
* Targets against the release pointer (row D2). A visit parks a target
  more than 959 slots after N, so every insert lies less than one turn
  after the release pointer, which trails N by up to 64 slots. With every
  queue parked at SLOT_CYCLES 2 and 1.95 requests per cycle offered, the
  lowest rate over three intervals rose from 1.28 to 1.88 (runs C1, C2).
* NE past the wrap (row D3). A visit takes NE read more than 1,024 slots
  ahead with P clear, or 2,048 with P set, as a target passed long ago and
  clamps it. Intake operations, the sweep of a bank whose releases have
  been deferred in nine windows of 256 slots in a row, and the wake of a
  target passed by more than 5,120 slots bring a drifted NE up to 5,120
  slots behind N, so that a visit after a deferral of any length reads it
  as passed (interface specification, section 6.6). The sweep reads a
  target 288 groups or more ahead as passed, and a wake offer keeps a
  target only up to 1,024 slots ahead. A queue whose release was deferred
  for 9,000 slots requests 52 cycles after the flood instead of 14,769, and
  one deferred for 14,400 to 16,000 slots 55 to 65 cycles after it instead
  of 769 to 3,969 (runs C1 to C3). The wake bound of section 6.7 holds at
  SLOT_CYCLES 1 up to 107 wakes a pass.
* Wheel lanes on one bank (row D4). A wheel lane whose first pick loses a
  bank to the other lane's is owed the bank and wins their next meeting
  there. Under overload of one bank every queue is served and both lanes
  are granted it (interface specification, sections 7 and 9).
* Marks of the second stepping (row D5). A late entry marks its bank only
  in a cycle in which an intake operation is granted it, so a bank that
  intake operations leave alone serves wheel operations as in the base. The
  second stepping now reaches 1.89 to 1.93 requests per cycle under uniform
  traffic at LATE_SLOTS 0, 6 and 15 (1.70 and 1.71 before at 0 and 6), and
  the bounds for marks in any pattern are tighter (section 10).
* Layout: a strip east of the bank array, above its top edge, is held to
  35% placement density during global placement, where the wheel's nets
  cross the narrowest part of its column (run N2), and cells swell from 80%
  route demand instead of 90%, which the denser bank fences of the held NE
  needed (run N3).
* Interface specification: ten statements and gaps of release 1.3 are
  closed (time-sync reset and latency, write acknowledges, request-lane
  handshake, order across lanes, first credit, rate of responses, visits
  under contention, drops behind config records, spacing of visits).
* Tests: the corner bench (``make corner``, ``make eco-corner``, also in
  ``make internal``) holds a run for each defect, each seen to fail on
  release 1.3, and floods of 14,400 to 16,000 slots that failed on the
  first mend of row D3. ``make eco-late-loads`` runs the second stepping's
  interval cases and workload at LATE_SLOTS 0 and 6. The testbench's
  wheel run ends with a queue of bank 5 at 64 slots whose release both
  return lanes defer for 15,800 cycles at SLOT_CYCLES 1; it must request
  within 300 cycles of the flood with lateness 15 (interface
  specification, sections 6.6 and 9). The bench's declared time in
  design.json is 53 seconds, and 57 in eco/design.json for the second
  stepping, the larger of two bench steps of ``make bench`` and ``make
  eco-bench`` on a fresh clone.

3 Verdicts
==========

The release commit is 0e765b4, and the commits after it change only
documents and run records. Both steppings are signed off under the release
bars by run S17, ``make signoff SIGNOFF_FLAGS=--release`` at 8 threads on a
clean checkout of the release commit (136 minutes, with CI running beside
it for its first 25). It built both layouts from synthesis to the same DEFs as run S16, ran the project's own checks,
wrote the views and gave the verdicts below. Its record check compared the
figures with those that run S16 (``--record``, commit d6a2984) wrote in
runs/signoff.csv.

=================  ======================  ==========================================
Stepping           Configuration           Release bars (S17)
=================  ======================  ==========================================
Base               signoff/ccu.toml        SIGNOFF PASS, 30 passed; not applicable:
                                           frozen, antenna, rebuilt, levels
Second stepping    signoff/ccu_eco.toml    SIGNOFF PASS, 30 passed; not applicable:
                                           antenna, rebuilt, levels, faults
=================  ======================  ==========================================

The sign-off command's mutant check catches 26 of 30 (bar 26) and 19 of 20
in control logic (bar 14) in each stepping. S17's own checks passed: the
internal bench's 12 runs and 14 of the second stepping, the corner bench's
16 runs in each stepping, the interval sweeps (least rates 1.801, 1.863
and 1.813), the scan shift through all 16 chains of both steppings, and
the target, grid and clock checks, each also on its bad input; all but
the second stepping's late run over 32 seeds, which failed on 15 seeds
on its RTL and on 15 on each netlist (17 passed; section 5 and
signoff/pending), so S17's ``make signoff`` ended with an error.
CI passed on a fresh clone of the release commit with an empty HOME in
25 minutes.

4 Main figures
==============

The main figures are listed below, from run S16 and the mutants from run
S17, with the least rates of
the interval sweeps at 568, 1,138 and 2,260 slots. The second stepping's
rates at LATE_SLOTS 0 come from ``make eco-late-loads`` (2 seeds, run C3);
its sign-off bench runs at the reset value 15. The records of runs C1 to R6
and C3 to R7 give the rest.

========================================  ========================  ==========================
Figure                                    Base (S16)                Second stepping (S16)
========================================  ========================  ==========================
Setup slack at SS / TT / FF, func (ps)    +51.0 / +280.5 / +354.5   +30.9 / +280.2 / +354.5
Hold slack at SS / TT / FF, func (ps)     +30.7 / +18.0 / +12.1     +30.7 / +17.9 / +11.7
Returns / requests per cycle, workload    1.842 / 1.844             1.842 / 1.844; 1.823 / 1.833 at 0
Returns / requests per cycle, parked      1.838 / 1.882             1.838 / 1.882
Least requests per cycle, intervals       1.801 / 1.863 / 1.813     1.801 / 1.869 / 1.810 at 0
Starting utilization                      54.33%                    as the base
Cells in the routed layout                103,428                   103,724
Hold buffers                              3,668                     as the base
Cells added / moved by the change         none                      296 / 0
Static IR drop, worst rail                1.16%                     1.16%
Power at TT, workload (mW)                161.2                     161.3
Coverage, lines / branches                99.9% / 99.8%             99.9% / 99.8%
Mutants caught, all / control (S17)       26 of 30 / 19 of 20       26 of 30 / 19 of 20
Router markers / DRC violations           0 / 0                     0 / 0
========================================  ========================  ==========================

5 Known limitations
===================

The limitations below are known at release. Each figure names the run that
measured it.

* The 24 SRAM macros have typical timing views only. Paths through them, the
  Liberty arcs of the block that pass through them, and the macros' power
  and IR drop are estimates.
* The outline was frozen at RTL freeze for 50% starting utilization, and
  release 1.4's synthesized cells fill 54.33% of its core at the floorplan
  (run S16; 53.89% in release 1.3). The die is a locked limit, so the item
  stands in signoff/pending, behind the three attempts of runs A1 to A3.
  Reaching 50% needs a change of the wake path or of the wheel's occupancy
  map (implementation specification, section 3.7).
* About 1,280 of the base's 3,668 hold buffers pad the macros' pins, whose
  views give 50 ps of hold at every corner (run S16).
* A release deferred again and again keeps an NE that its visit reads
  correctly while the sweep of its bank peeks each word at least once in
  every 10,146 slots, which at SLOT_CYCLES 1 holds while a pass writes at
  most 67 wakes; the wake bound of section 6.7 holds at SLOT_CYCLES 1 while
  a pass writes at most 107 wakes (design review rows D3 and W18). Beyond
  those, a deferred queue can be delayed by up to 1,024 slots and a parked
  queue woken up to about 4,100 slots later than the bound. No run drove a
  pass that long (record of runs C3 to R7).
* The bound of section 9 on how long an active queue with a token goes
  without a request holds while its release is not deferred. Under
  overload of one bank the corner run gives the shares (400 requests a
  queue in 20,000 cycles, run C2), and no bound is given for deferrals.
* Mutants that the testbench does not catch (run S17; the second
  stepping's numbers in brackets). Mutant 27 (28), the sweep's test for an
  NE drifted ahead held at 0 in bank 5, acts only in passes of the sweep
  longer than about 6,650 slots, and no run catches it: corner floods of
  up to 30,000 slots did not (record of runs C3 to R7). Control mutant 99,
  bank 9's window flag held at 0 where it resets the run count of its
  deferrals, acts only in floods of bank 9; the corner run deferral_wrap
  of bank 9 catches it, and the testbench floods bank 5 only. Mutant 20
  (the second synchronizer flop without its reset) changes the outputs
  only between clk edges; the corner run reset_outputs catches it, the
  testbench does not. Mutant 23 is caught only by a check of the internal
  bench, and mutant 5 (6) was neither proved equivalent nor killed (record
  of run M2). The late run's comparison of the banks passes a fault that
  hits every bank alike.
* The run of two forwarded returns on a flipped parked record (row W19)
  covers one bank at one cycle per slot with no other traffic, and no wake
  falls between its two returns.
* The testbench's check of a woken queue's visit in the incast run resolves
  about 2 slots, and the internal bench's wake probe, which runs over the
  interval sweeps, stands in for it.
* The check of a flipped bit in bank 4 depends on timing: the flip lands
  1 to 4 cycles ahead of the read that it must meet.
* Second stepping: the change takes 296 of the 300 cells allowed, and its
  setup slack at SS is the smaller one of the two steppings (section 4).
* Second stepping: the late run over 32 seeds fails on 15 seeds on its RTL
  and on 15 on each netlist in run S17, as in runs S13, E25, S16 and R7,
  mostly on 12 to 16 deferrals in the burst into bank 6 at LATE_SLOTS 2
  against a limit of 7 derived for release 1.3's rule. Where a bank is first marked, intake
  writes booked before the mark keep intake out of its first phase 0s, the
  mark then ends at phase 2, and the late entries lose up to three groups
  (run L1). Keeping the mark through a phase 1 in which the bank is written
  passed 31 of 32 seeds on the RTL, but needs a register per bank beyond
  the 300 cells allowed, and was not made (signoff/pending).
* Second stepping: the run of the late run's report on a bad input
  (``make late-sweep-negative``) depends on the late run, so ``make
  signoff`` does not run it. Run by hand on run S17's folder, the report
  failed as it must (no figures of case b for seed 7), but the target's
  own test expects the line that a passing seed 7 prints, so the target
  fails while seed 7 fails the late run (record of runs M3 and S17).
* Second stepping: in the closed-bank case at SLOT_CYCLES 2 a group can
  start unmarked after a phase 0 without a return, and the wheel then gets
  0.188 requests per cycle there, held to 0.18 by the testbench.
* Second stepping, review row U4: a late release whose own queue's returns
  keep arriving is held by each of them, so LATE_SLOTS does not help an
  incast into a single queue.
* Second stepping, review row U5: the bounds for lane 0 on a marked bank
  hold only while lane 1 holds no older ready operation for another bank.
* Second stepping, review row U15: once a bank is marked the closed-bank
  cases settle into a fixed pattern, so all 32 seeds of the sweep give the
  same figures. The model's search covers the peeks.
* The second stepping's interval cases and workload at LATE_SLOTS 0 and 6
  ran on two seeds of each case (``make eco-late-loads``), against eight
  for the base.
* The late run's CNT_DEFER limit rests on the returns' random choice of
  queue, so a correct design exceeds it in fewer than one run in 1,000.
* The base testbench's incast run with parked queues waits 6,144 cycles for
  a pass of the sweep; a pass can take 6,656 cycles. The run passes at its
  seed.
* The placed size is 99,107 cells against the 50,000 of the requirements
  (run N3); the wake rule of release 1.2 added 14,429 (implementation
  specification, section 3.6.2).
* The routing is tight: without the density limit of run N2 global routing
  kept one edge one track over in the wheel's column east of the bank
  array, and with the held NE single tracks stayed over at route demands
  of 0.9, 0.85 and 0.75, in places that moved with the netlist (run N3).
* The late change's tap finder matches nets by random signatures, by their
  sources and, for the intake grant of each bank, by the structure of the
  scoreboard register's next state. A match is proved only by the
  sign-off's equivalence check.
* The sign-off deck ran on 101 of the die's 504 windows, a sample, and the
  macros are black boxes in DRC and LVS. ASAP7 has no LVS deck, so LVS
  traced the metal to the cells' pins and extracted no device.
* The RTL comparison of the sign-off command rests on random cycles for
  part of its compare points.
* The flow is the team's own OpenROAD Tcl run by the router, not the
  OpenROAD-flow-scripts Makefile.

6 Rebuilding the views
======================

Every view is rebuilt from a checkout with the installed tools, at 8 threads,
where the flow repeats exactly. The commands are listed below.

========================  ===================================================
Command                   Result
========================  ===================================================
``make final THREADS=8``  Base layout to GDS in build/flow
``make views``            Base views in build/flow/views
``make eco THREADS=8``    Second stepping's layout in build/eco, from the
                          base's final database
``make eco-views``        Second stepping's views in build/eco/views
``make signoff``          All of the above from a clean start, the project's
                          own checks, and the sign-off of both steppings
========================  ===================================================

The integration notes, section 7, list each view with its use, corner and
mode.
