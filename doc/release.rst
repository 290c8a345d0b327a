.. ============================================================================
.. release.rst : contents and verdicts of release 1.1
.. ============================================================================

===============================
Manihiki-CCU release 1.1
===============================

1 Contents
==========

Release 1.1 is the hand-off of the CCU block to chip integration, at commit
47e1494. It holds two steppings of one block, ``ccu``, built from the
same sources:

* The base stepping, in which a return beats a release on a state bank. It
  is the base of release 1.0, rebuilt to the same final layout.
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

2 Changes from release 1.0
==========================

Only the second stepping changes, and with it only the second stepping's
views (integration notes, section 7). The base's RTL, scripts and layout are
those of release 1.0, and its final DEF is the same file.

* A late wheel entry now marks its bank instead of withholding the intake
  requests for it. A marked bank takes intake operations in phase 0 only and
  wheel operations in phases 2 and 3 only, so wheel write-backs never take
  the cycles of an intake operation, and lane 1's turn lasts across a
  closing. A mark lasts to the end of its group of phases, so that late and
  timely wheel operations mixed on one bank cannot shut intake out of it
  (interface specification, section 10; design review, rows U1 to U3).
* The rule's bounds are specified and derived (implementation
  specification, section 9.3), and the reference model carries the rule.
* The late run of the testbench holds the closed-bank cases at SLOT_CYCLES 2
  and 1, with the LATE_SLOTS write behind the returns, and asserts the
  bounds on RTL and both netlists. ``make signoff`` sweeps the late run over
  32 seeds on each.
* The late run's check of CNT_DEFER asked for more than the specification
  states and now allows the deferrals that returns of a release's own queue
  cause.
* The change adds 269 cells instead of 272, and no existing cell moves.
* The specification's figure for the sweep's peek spacing (section 6.7) was
  24 cycles and is 26. The RTL is unchanged.

3 Verdicts
==========

The release run S9 was ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of commit 47e1494, at 8 threads. It rebuilt both
layouts from synthesis, ran the project's own checks and wrote the views,
and applied the release bars of the sign-off command to both steppings. The
verdicts are listed below.

=================  ======================  ==========================================
Stepping           Configuration           Verdict under the release bars
=================  ======================  ==========================================
Base               signoff/ccu.toml        SIGNOFF PASS: 30 passed; not applicable:
                                           frozen, antenna, rebuilt, levels
Second stepping    signoff/ccu_eco.toml    SIGNOFF PASS: 30 passed; not applicable:
                                           antenna, rebuilt, levels, faults
=================  ======================  ==========================================

Every one of the project's own checks passed, with one run of the
internal-check bench listed as a miss in signoff/pending (section 5). The run
took 74 minutes. Its base DEF is the same file as release 1.0's (SHA-256
930eec3ca22312be4b5e91d8a7eb4c4bc9ed70a24d38d4aff85d49ceeef3d513), and its
base GDS is the same layout as release 1.0's by KLayout's comparison of
cells, instances and shapes (flow/gds_same.py), since the file carries the
date it was written. The base views other than the GDS, and the second
stepping's abstract and constraint files, are the same files as release
1.0's. CI passed on a fresh
clone of the release commit with an empty HOME in 12 minutes.

4 Main figures
==============

The main figures are listed below, from run S9. The record of runs
S8 and S9 gives the rest, with the worst paths of the second stepping.

========================================  ========================  ========================
Figure                                    Base                      Second stepping
========================================  ========================  ========================
Setup slack at SS / TT / FF, func (ps)    +54.2 / +272.7 / +350.1   +47.1 / +271.7 / +349.4
Hold slack at SS / TT / FF, func (ps)     +34.6 / +19.1 / +12.2     +34.6 / +19.1 / +12.2
Returns / requests per cycle, workload    1.845 / 1.842             1.845 / 1.842
Cells in the routed layout                91,528                    91,797
Cells added / moved by the change         none                      269 / 0
Static IR drop VDD / VSS                  1.05% / 1.16%             1.05% / 1.16%
Power at TT, workload (mW)                158.7                     158.8
Coverage, lines / branches                99.7% / 99.5%             99.7% / 99.5%
Mutants caught, all / control             27 of 30 / 20 of 20       26 of 30 / 20 of 20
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
* Review row S6: with all 4,096 queues at 1,138 slots, every visit parks
  its queue and wakes are offered at most one every two cycles, so the
  block gives 1.167 requests per cycle against 1.8 (run B2). At 569 slots
  it gives 1.799. The internal run is listed as a miss.
* Mutant 22 of the base survives (27 of 30 caught). It changes only the
  order of requests within a slot, which the specification leaves free.
  Mutants 4 and 10 cannot act at the ports (run M1). The second stepping
  keeps these three as its mutants 5, 10 and 22, and its mutant 24 survives
  too (26 of 30 caught, run S9): a bank that marks itself in phases 3 and 1
  with no late entry, which costs only the wheel's grants on that bank, and
  for the wheel's rate no floor could be derived (runs E16 to E21 and S8).
  The second stepping's mutant 2, a bank bit of the change's pick, which
  release 1.0 left uncaught, is caught by the late run.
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
  a pass of the sweep, the specification's old figure; a pass can take 6,656
  cycles. The run passes at its seed.
* The placed size is 91,528 cells against the 50,000 of the requirements;
  the implementation specification, section 3.4, corrects the planned size
  to the count.
* The mouth of the second bank channel is at its routing limit: 24 um and
  26.4 um channels each left one gcell edge over capacity (runs R1 to R9).
* 5,730 hold buffers, 6.3% of the cells, most of them on scan links.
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
