.. ============================================================================
.. release.rst : contents and verdicts of release 1.0
.. ============================================================================

===============================
Manihiki-CCU release 1.0
===============================

1 Contents
==========

Release 1.0 is the hand-off of the CCU block to chip integration, at commit
2cbe038. It holds two steppings of one block, ``ccu``, built from the same
sources:

* The base stepping, in which a return beats a release on a state bank.
* The second stepping, in which a release more than LATE_SLOTS slots late
  (RATE_CTRL[15:12]) closes its bank to returns. Its RTL and testbench are the
  base sources with the patch eco/late_slots.patch, and its layout is made by
  script on the base's routed database, with the macros, power grid and clock
  tree frozen.

The release contains the RTL, the testbench and the internal-check bench,
the reference model, the constraints of the modes func and shift, the
synthesis, floorplan, grid, scan, placement, clock-tree, routing, repair and
change scripts, the sign-off configuration of both steppings, and the
documents: the interface specification, the implementation specification,
the integration notes, the design review and the run records. No generated
view is committed; every one is rebuilt as section 5 describes.

2 Verdicts
==========

The release run S7 was ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of commit 2cbe038, at 8 threads. It rebuilt both layouts from
synthesis, ran the project's own checks and wrote the views, and applied the
release bars of the sign-off command to both steppings. The verdicts are
listed below.

=================  ======================  ==========================================
Stepping           Configuration           Verdict under the release bars
=================  ======================  ==========================================
Base               signoff/ccu.toml        SIGNOFF PASS: 30 passed; not applicable:
                                           frozen, antenna, rebuilt, levels
Second stepping    signoff/ccu_eco.toml    SIGNOFF PASS: 30 passed; not applicable:
                                           antenna, rebuilt, levels, faults
=================  ======================  ==========================================

Every one of the project's own checks passed, with three runs of the
internal-check bench listed as misses in signoff/pending (section 4).

3 Main figures
==============

The main figures are listed below, from run S7. The record of runs S6 and
S7 gives the rest, with the worst paths of both steppings.

========================================  ========================  ========================
Figure                                    Base                      Second stepping
========================================  ========================  ========================
Setup slack at SS / TT / FF, func (ps)    +54.2 / +272.7 / +350.1   +52.8 / +272.4 / +349.7
Hold slack at SS / TT / FF, func (ps)     +34.6 / +19.1 / +12.2     +34.6 / +19.1 / +12.2
Returns / requests per cycle, workload    1.845 / 1.842             1.845 / 1.842
Cells in the routed layout                91,528                    91,800
Cells added / moved by the change         none                      272 / 0
Static IR drop VDD / VSS                  1.05% / 1.16%             1.05% / 1.16%
Power at TT, workload (mW)                158.7                     158.8
Coverage, lines / branches                99.7% / 99.5%             99.7% / 99.5%
Mutants caught, all / control             27 of 30 / 20 of 20       26 of 30 / 20 of 20
Router markers / DRC violations           0 / 0                     0 / 0
========================================  ========================  ========================

4 Known limitations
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
* Second stepping, review rows L2 and T8: closing a bank ends lane 1's
  turn on it, so with a bank that late releases keep closing and returns
  for it on both lanes, lane 1 can wait without limit (190 cycles and
  more at SLOT_CYCLES 2; no credit for over 2,192 cycles at SLOT_CYCLES
  1). Both internal runs are listed as misses.
* Mutant 22 of the base survives (27 of 30 caught). It changes only the
  order of requests within a slot, which the specification leaves free.
  Mutants 4 and 10 cannot act at the ports (run M1). The second stepping
  keeps these three and mutant 2, a bank bit of the change's own pick,
  which no bench run catches since the closed-bank case runs only in the
  internal bench (26 of 30 caught, run S7).
* The placed size is 91,528 cells against the 50,000 of the requirements;
  the implementation specification, section 3.4, corrects the planned size
  to the count.
* The mouth of the second bank channel is at its routing limit: 24 um and
  26.4 um channels each left one gcell edge over capacity (runs R1 to R9).
* 5,730 hold buffers, 6.3% of the cells, most of them on scan links.
* The sign-off deck ran on 101 of the die's 504 windows, a sample, and the
  macros are black boxes in DRC and LVS. ASAP7 has no LVS deck, so LVS
  traced the metal to the cells' pins and extracted no device.
* The flow is the team's own OpenROAD Tcl run by the router, not the
  OpenROAD-flow-scripts Makefile.


5 Rebuilding the views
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
