.. ============================================================================
.. release.rst : contents and verdicts of release 1.2
.. ============================================================================

===============================
Manihiki-CCU release 1.2
===============================

1 Contents
==========

Release 1.2 is the hand-off of the CCU block to chip integration, at commit
860882a. It holds two steppings of one block, ``ccu``, built from the
same sources:

* The base stepping, in which a return beats a release on a state bank.
* The second stepping, in which a release more than LATE_SLOTS slots late
  (RATE_CTRL[15:12]) marks its bank, which then takes returns in one cycle of
  four and keeps the other cycles for wheel operations. Its RTL and testbench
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

2 Changes from release 1.1
==========================

Both steppings change, and with them all views (integration notes,
section 7).

* A parked queue is woken at its own bank (review row S6). The sweep that
  finds it writes its record back with P clear in a cycle that the bank's
  port leaves free and hands the queue to an insert stage, from which two
  offer registers feed the wheel's insert searches, so a wake takes no
  wheel-lane operation. With all 4,096 queues parked, the block now issues
  1.8 requests per cycle (section 4). The rule, its window and its bounds
  are in the interface specification, section 6.7, the budget in the
  implementation specification, section 3.6, and the reference model
  carries it (``WakePort``). A reading of the rule before the RTL found
  the faults of design review rows W1 to W11, which were fixed in the
  specification and the model first.
* The wheel: an offer that has waited 4 cycles goes ahead of its lane's
  insert (row W12); lane 1's slot search passes over the macro of lane 0's
  insert of the same cycle (rows W13 and W16); and the release pointer reads
  the next slot of its group in the same cycle once the lead counter has
  reached it, with the lanes taking the next slot's entries while the head
  is late and the pointer trails (row W14).
* The layout: gates whose outputs all feed one bank's port join its fence,
  and the fences reach 4 um past the array (row W15); the clock tree's
  leaves hold up to 30 sinks within 50 um and its trunk is buffered every
  80 um; and the slot between the two bank rows carries no global routes
  below M5.
* The second stepping: the same change, rebased onto the new sources; the
  script enters the scan chain after the first of a list of registers that
  reaches a scan input, and shares one tie cell of each kind per unit.
* The testbench: the parked workload at 1,125 slots with its figures, the
  interval sweeps over 8 seeds at SLOT_CYCLES 2 and 1 (``make intervals``),
  a fine interval checked against NE in every bank, a single-queue incast,
  bit flips in the state-bank model with checks of recovery, intake writes
  that land right behind the sweep's peek of a parked queue, and the
  incast run's check of a parked queue's visit counted from its
  activation. The second stepping's late run compares every bank with
  bank 0 at LATE_SLOTS 15.
* Size: 110,279 routed cells against 91,528 (implementation
  specification, section 3.6.2).

3 Verdicts
==========

Run R2 took ``make signoff SIGNOFF_FLAGS=--release`` at 8 threads on a
clean checkout of commit 860882a. It built both layouts from synthesis,
ran every one of the project's own checks, which passed, wrote the views,
and ran the sign-off of both steppings under the release bars. Its
verdicts are listed below.

=================  ======================  ==========================================
Stepping           Configuration           Verdict of run R2, release bars
=================  ======================  ==========================================
Base               signoff/ccu.toml        SIGNOFF PASS: 30 passed;
                                           not applicable: frozen, antenna, rebuilt, levels
Second stepping    signoff/ccu_eco.toml    SIGNOFF PASS: 30 passed;
                                           not applicable: antenna, rebuilt, levels, faults
=================  ======================  ==========================================

Both layouts are the same files as those of run S11, which recorded the
figures in runs/signoff.csv, and the record check of run R2 found every
recorded figure within its tolerance. One item stands in signoff/pending,
the starting utilization of the frozen outline (section 5). CI passed on a
fresh clone of commit 860882a with an empty HOME in 15 minutes.

4 Main figures
==============

The main figures are listed below, from run R2, whose layouts and figures
equal those that run S11 recorded (runs/signoff.csv), with the least rates
of its interval sweeps at 569, 1,138 and 2,260 slots. The record of runs
P1, P2, L1 to L4, S10, S11, R1 and R2 (runs/parked_wake_rework.rst) gives
the rest.

========================================  ========================  ========================
Figure                                    Base                      Second stepping
========================================  ========================  ========================
Setup slack at SS / TT / FF, func (ps)    +63.6 / +260.3 / +340.2   +58.9 / +261.4 / +340.2
Hold slack at SS / TT / FF, func (ps)     +30.6 / +19.4 / +12.5     +31.8 / +19.4 / +12.5
Returns / requests per cycle, workload    1.842 / 1.842             1.842 / 1.842
Returns / requests per cycle, parked      1.842 / 1.887             1.842 / 1.887
Least requests per cycle, intervals       1.798 / 1.865 / 1.811     not run
Cells in the routed layout                110,279                   110,549
Cells added / moved by the change         none                      270 / 0
Static IR drop, worst rail                1.16%                     1.16%
Power at TT, workload (mW)                161.4                     161.5
Coverage, lines / branches                99.9% / 99.8%             99.9% / 99.8%
Mutants caught, all / control             28 of 30 / 20 of 20       28 of 30 / 20 of 20
Router markers / DRC violations           0 / 0                     0 / 0
Closed-bank credit gap / wait / write     none                      8 / 62 / 60 cycles, 32
answered, worst of the sweeps                                       seeds on RTL and both
                                                                    netlists
========================================  ========================  ========================

5 Known limitations
===================

The limitations below are known at release. Each figure names the run that
measured it.

* The 24 SRAM macros have typical timing views only. Paths through them, the
  Liberty arcs of the block that pass through them, and the macros' power
  and IR drop are estimates.
* The interval case of 2,048 queues at 569 slots offers 1.7996 requests
  per cycle, so it cannot show 1.8 over whole intervals. It gives 1.798 to
  1.800 in run R2, and its check holds it to 1.795. The parked cases give
  1.865 to 1.875 at 1,138 slots and 1.811 to 1.819 at 2,260 slots of one
  cycle, which offer 1.7996 and 1.8124.
* A woken queue reaches the wheel up to 1,629 slots after its target in
  runs P2 and R2 (specification bound 8,191), and a woken queue whose intake
  operations come less than 5 cycles apart holds back the other wakes of its
  bank; about 11,000 cycles of such a hold were seen in a bench probe.
* Mutants: the base and the second stepping each catch 28 of 30 and 20 of 20
  (run R2). Mutant 5 (6 in the second stepping) cannot act at the ports.
  Mutant 23, the lowest bit of the wheel's insert floor, survives; a reading
  of its logic found no effect at the ports that a test reaches, and it has
  no better test. The late run's comparison of the banks, which catches the
  second stepping's mutant 27 of run S11, passes a fault that hits every
  bank alike.
* The outline was frozen at RTL freeze for 50% starting utilization, and
  release 1.2's synthesized cells fill 54.9% of its core at the floorplan.
  The die is a locked limit, so the item stands in signoff/pending.
* The testbench's check of a woken queue's visit in the incast run resolves
  about 2 slots, the compute latency of the activation; a wake target moved
  3 or 8 slots early was not seen by it (runs/parked_wake_rework.rst,
  section 6). The internal bench's wake probe compares wake targets with
  the parked records.
* The check of a flipped bit in bank 4 depends on timing: the flip lands
  1 to 4 cycles ahead of the read that it must meet.
* The sign-off bench's time in design.json is 32 seconds; a run takes about
  46, and the phases added to the parking and late runs add about 2.5.
* Second stepping, review row U4: a late release whose own queue's returns
  keep arriving is held by each of them, so LATE_SLOTS does not help an
  incast into a single queue.
* Second stepping, review row U5: the bounds for lane 0 on a marked bank
  hold only while lane 1 holds no older ready operation for another bank.
* Second stepping, review row U15: once a bank is marked the closed-bank
  cases settle into a fixed pattern, so all 32 seeds of the sweep give the
  same figures, and no peek falls in those banks. The model's search covers
  the peeks.
* The late run's CNT_DEFER limit rests on the returns' random choice of
  queue, so a correct design exceeds it in fewer than one run in 1,000.
* The base testbench's incast run with parked queues waits 6,144 cycles for
  a pass of the sweep; a pass can take 6,656 cycles. The run passes at its
  seed.
* The placed size is 99,907 cells against the 50,000 of the requirements;
  the wake rule added 14,429 (implementation specification, section 3.6.2).
* The routing between the bank rows and at the mouth of the second bank
  channel is tight: global routing overflowed by one track there in runs L1
  and L4 before the fence rule and the closed slot.
* The late change's tap finder matches nets by random signatures and by
  their sources. A match is proved only by the sign-off's equivalence check,
  which found three faults of it in run S11 (runs/parked_wake_rework.rst,
  section 7).
* The sign-off deck ran on 101 of the die's 504 windows, a sample, and the
  macros are black boxes in DRC and LVS. ASAP7 has no LVS deck, so LVS traced the metal
  to the cells' pins and extracted no device.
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
