.. ============================================================================
.. release.rst : contents and verdicts of release 1.3
.. ============================================================================

===============================
Manihiki-CCU release 1.3
===============================

1 Contents
==========

Release 1.3 is the hand-off of the CCU block to chip integration, at the
commit that section 3 names. It holds two steppings of one block, ``ccu``,
built from the same sources:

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

2 Changes from release 1.2
==========================

Both steppings change, and with them all views (integration notes,
section 7).

* The wake window (design review row W17). The window that a wake opens on
  its word lasts 5 cycles and is never extended. An intake operation takes
  P from its own read and writes exactly 5 cycles after it, so only one
  that read the word before the wake can carry P from before it. A woken
  queue under a stream of returns no longer holds back the other wakes of
  its bank: the internal bench's wake hold run saw the first other wake
  120 cycles after the stream's wake, against 12,067 in release 1.2 (run
  B4). A fresh reading of the change gave rows W18 to W24.
* Area. Synthesis runs at high effort, and the request FIFO keeps only the
  22 variable bits of a request word. The cells at the floorplan fall from
  12,561.6 to 12,108.0 um2, 53.89% of the frozen core (runs A1 to A3).
  Clock gates from synthesis would have reached 52.53% and were not kept,
  because they left 6,005 hold buffers (implementation specification,
  section 3.7).
* Hold repair. The scan chains are ordered again by clock leaf once the
  tree is built, and hold repair before routing pads with the kit's delay
  cells. The base carries 3,452 hold buffers against 8,974 (runs H0 to H2
  and S12), or 2,305 against 5,514 counted by top-level names only, as the
  target of 2,757 was.
* The second stepping's tap finder and layout script follow the buffers and
  inverters that repair and synthesis now put on the tapped nets, and take
  the response FIFO's read value in the sense its entries read it.
* The testbench: the locked testbench is unchanged. The internal bench
  gained the wake hold run, a run of two forwarded returns on a parked
  record with a flipped bit (row W19), checks that kill mutants 23 and 24,
  and a count of the wake probe over the interval sweeps. The interval case
  of 2,048 queues runs at 568 slots and is held to 1.8 requests per cycle
  like the others, and the bench's time in design.json is 44 seconds.
* Size: 100,488 routed cells against 110,279.

3 Verdicts
==========

The release commit is 1b0d8b0. Run R3 took ``make signoff
SIGNOFF_FLAGS=--release`` at 8 threads on a clean checkout of it. It built
both layouts from synthesis, ran every one of the project's own checks,
wrote the views, and ran the sign-off of both steppings under the release
bars. Its verdicts are listed below.

=================  ======================  ==========================================
Stepping           Configuration           Verdict of run R3, release bars
=================  ======================  ==========================================
Base               signoff/ccu.toml        SIGNOFF PASS: 30 passed;
                                           not applicable: frozen, antenna, rebuilt, levels
Second stepping    signoff/ccu_eco.toml    SIGNOFF PASS: 30 passed;
                                           not applicable: antenna, rebuilt, levels, faults
=================  ======================  ==========================================

Both layouts are the same files as those of run S12, which recorded the
figures in runs/signoff.csv, and the record check of run R3 found every
recorded figure within its tolerance. One item stands in signoff/pending,
the starting utilization of the frozen outline (section 5). CI passed on a
fresh clone of commit 1b0d8b0 with an empty HOME in 17 minutes.

4 Main figures
==============

The main figures are listed below, from run R3, whose layouts and figures
equal those that run S12 recorded (runs/signoff.csv), with the least rates
of its interval sweeps at 568, 1,138 and 2,260 slots. The record of runs
S12 and R3 (runs/release_recovery.rst) gives the rest.

========================================  ========================  ========================
Figure                                    Base                      Second stepping
========================================  ========================  ========================
Setup slack at SS / TT / FF, func (ps)    +42.1 / +296.3 / +365.8   +41.4 / +297.1 / +364.9
Hold slack at SS / TT / FF, func (ps)     +29.1 / +18.1 / +11.8     +29.1 / +18.1 / +11.8
Returns / requests per cycle, workload    1.842 / 1.842             1.842 / 1.842
Returns / requests per cycle, parked      1.842 / 1.887             1.842 / 1.887
Least requests per cycle, intervals       1.802 / 1.865 / 1.812     not run
Starting utilization                      53.89%                    as the base
Cells in the routed layout                100,488                   100,762
Hold buffers                              3,452                     as the base
Cells added / moved by the change         none                      274 / 0
Static IR drop, worst rail                1.16%                     1.16%
Power at TT, workload (mW)                160.6                     160.7
Coverage, lines / branches                99.9% / 99.8%             99.9% / 99.8%
Mutants caught, all / control             27 of 30 / 20 of 20       27 of 30 / 20 of 20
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
* The outline was frozen at RTL freeze for 50% starting utilization, and
  release 1.3's synthesized cells fill 53.89% of its core at the floorplan
  (run S12). The die is a locked limit, so the item stands in
  signoff/pending, behind the three attempts of runs A1 to A3. Reaching 50%
  needs a change of the wake path or of the wheel's occupancy map
  (implementation specification, section 3.7).
* About 1,120 of the base's 3,452 hold buffers pad the macros' pins, whose
  views give 50 ps of hold at every corner (run S12).
* The wake bound of section 6.7 holds at SLOT_CYCLES 1 only while a pass
  of the sweep writes at most 39 wakes (design review row W18). In a bank
  kept busy in every cycle by returns to one queue, a pass that wakes every
  other queue of the bank can last longer. The wake hold run wakes 255
  queues within such a stream, and the latest came 4,024 slots after its
  target (run B4). The interval sweeps of run S12 gave latest wakes of
  1,629 slots at 1,138 slots and 1,126 at 2,260 slots of one cycle.
* Mutants: the sign-off command's check catches 27 of 30 and 20 of 20 in
  the base (run S12). Mutants 23 and 24 are caught only by checks of the
  internal bench, which the locked testbench cannot take. Mutant 5 (6 in
  the second stepping) was neither proved equivalent nor killed: the
  equivalence checker gave no answer within 900 s (record of run M2). The
  late run's comparison of the banks passes a fault that hits every bank
  alike.
* The run of two forwarded returns on a flipped parked record (row W19)
  covers one bank at one cycle per slot with no other traffic, and no wake
  falls between its two returns.
* The testbench's check of a woken queue's visit in the incast run resolves
  about 2 slots, the compute latency of the activation, and a wake target
  moved 3 slots early passes it. The internal bench's wake probe, which now
  runs over the interval sweeps of ``make signoff``, fails on such a fault
  (commit 89da3d3).
* The check of a flipped bit in bank 4 depends on timing: the flip lands
  1 to 4 cycles ahead of the read that it must meet.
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
* The placed size is 96,443 cells against the 50,000 of the requirements
  (run S12); the wake rule of release 1.2 added 14,429 (implementation
  specification, section 3.6.2).
* The routing between the bank rows and at the mouth of the second bank
  channel is tight: global routing overflowed by one track there in runs L1
  and L4 before the fence rule and the closed slot, and chain orders that
  moved more shift links overflowed there at other placement seeds (record
  of runs H0 to H2).
* The late change's tap finder matches nets by random signatures and by
  their sources. A match is proved only by the sign-off's equivalence check,
  which found three faults of it in run S11 and, on the base of release 1.3,
  two more that the late sweep on the final netlist also showed (record of
  runs S12 and R3).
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
