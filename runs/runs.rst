.. ============================================================================
.. runs.rst : table of the layout runs
.. ============================================================================

==============
Layout runs
==============

1 Runs
======

Each layout run that decided something is listed below with the last stage it
reached. The record of each is titled by the runs it covers. Setup slack is
the worst at SS and hold slack the worst at FF, in ps. Placements are timed at
SS alone, on ideal clocks and estimated wires, and later stages on propagated
clocks and extracted wires. Overflow counts the gcell edges of the global
route above the adjusted capacity, markers are those of the router's own
check, and DRC counts the violations of the sign-off command's deck. Area is
the standard-cell and macro area over the core.

.. list-table::
   :header-rows: 1
   :widths: 24 9 9 8 8 8 8 8 9 9

   * - Run
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - Markers
     - DRC
     - Cells
     - Area
   * - First placement, parity in the intake lane
     - place
     - -89.2
     - -592.1
     - -9.1
     - not run
     - not run
     - not run
     - 78,294
     - 53 %
   * - Placement after the parity fix
     - place
     - 36.7
     - 0
     - -8.9
     - not run
     - not run
     - not run
     - 78,038
     - 53 %
   * - First route to GDS
     - final
     - 31.7
     - 0
     - 11.5
     - 269
     - 0
     - not run
     - 86,164
     - 55 %
   * - Throughput RTL, flow of the first layout
     - global route
     - 32.6
     - 0
     - 10.0
     - 219
     - not run
     - not run
     - 81,268
     - 55 %
   * - M7 straps, bank gates fenced, wheel channels 22 um
     - final
     - 35.7
     - 0
     - 11.8
     - 0
     - 0
     - not run
     - 89,324
     - 56 %
   * - Whole sign-off run, timed by its own extraction
     - sign-off
     - 45.3
     - 0
     - 11.8
     - 0
     - not reported
     - 0
     - 89,324
     - 56 %
   * - Reset bypass, rst_n buffer, shift bound, 3 threads
     - final
     - 43.2
     - 0
     - 12.1
     - 0
     - 0
     - not run
     - 89,199
     - not read
   * - Checkerboard bump sites, first parking RTL
     - final
     - 43.6
     - 0
     - 12.1
     - 8
     - 0
     - not run
     - 85,397
     - not read
   * - Park sweep, first full build at 8 threads, and its sign-off run
     - sign-off
     - 59.0
     - 0
     - 12.3
     - 0
     - 0
     - not run
     - 92,013
     - 57 %
   * - Placement trials for the scan enable tree, P1 to P6
     - global route
     - 33.8 to 49.9
     - 0
     - 10.0
     - 1 to 6
     - not run
     - not run
     - not read
     - not read
   * - make signoff from a clean checkout
     - sign-off
     - 59.0
     - 0
     - 12.3
     - 0
     - 0
     - 0
     - 92,018
     - 57 %
   * - S4, make signoff from a clean checkout, SIGNOFF PASS
     - sign-off
     - 59.0
     - 0
     - 12.3
     - 0
     - 0
     - 0
     - 92,018
     - 57 %
   * - E1 to E11, the late change on the base layout
     - ECO, final
     - -196.1 to 13.7
     - not read
     - -1.2 to 12.3
     - not read
     - 0
     - not run
     - 92,244 to 92,284
     - not read
   * - E12 to E14, tapped nets by function, escaped names, LATE_SLOTS buffers
     - ECO, final
     - 12.1 to 13.6
     - 0
     - 12.2 to 12.3
     - not read
     - 0
     - not run
     - 92,285 to 92,293
     - not read
   * - E13, whole sign-off run of the second stepping, electrical failed
     - sign-off
     - 26.0
     - 0
     - 12.3
     - not read
     - 0
     - not read
     - 92,285
     - 57 %
   * - S5, make signoff of both steppings from a clean checkout, SIGNOFF PASS for both
     - sign-off
     - 59.0 / 25.6
     - 0
     - 12.3 / 11.7
     - 0
     - 0
     - 0 / 0
     - 92,018 / 92,289
     - 57 %
   * - R1 to R7, R9: lane turn RTL, placement and channel trials
     - global route
     - 28.1 to 54.8
     - 0
     - 10.0 to 10.1
     - 0 to 2
     - not run
     - not run
     - not read
     - not read
   * - R8, bank channels 25.2 um, flow timing
     - final
     - 46.2
     - 0
     - 12.1
     - 0
     - 0
     - not run
     - 91,528
     - not read
   * - E15, second stepping on R8, flow timing
     - ECO, final
     - 37.2
     - 0
     - 12.1
     - not read
     - 0
     - not run
     - not read
     - not read
   * - S6, sign-off runs with --record of both steppings, SIGNOFF PASS for both after the patch fix
     - sign-off
     - 54.2 / 52.8
     - 0
     - 12.2 / 12.2
     - 0
     - 0 / 0
     - 0 / 0
     - 91,528 / 91,800
     - 57 %
   * - S7, release 1.0: make signoff with the release bars from a clean checkout
     - sign-off
     - 54.2 / 52.8
     - 0
     - 12.2 / 12.2
     - 0
     - 0 / 0
     - 0 / 0
     - 91,528 / 91,800
     - 57 %
   * - E16 to E21, marks per bank in the second stepping, flow timing
     - ECO, final
     - -47.3 to 40.5
     - 0 from E17 on
     - 12.1
     - not read
     - 0
     - not run
     - 91,771 to 91,797
     - not read
   * - S8, sign-off run with --record of the second stepping (E21)
     - sign-off
     - 47.1
     - 0
     - 12.2
     - not read
     - 0
     - 0
     - 91,797
     - 57 %
   * - S9, release 1.1: make signoff with the release bars from a clean checkout
     - sign-off
     - 54.2 / 47.1
     - 0
     - 12.2 / 12.2
     - 0
     - 0 / 0
     - 0 / 0
     - 91,528 / 91,797
     - 57 %
   * - L1, wakes at the bank: global routes of the new base (fence, channel and
       density settings tried)
     - global route
     - 28.8 to 53.7
     - 0
     - 10.0
     - 2 to 1,158
     - not run
     - not run
     - 100,599 placed
     - not read
   * - L2, gates that feed one port fenced, fences 4 um into the mouth
       (clock insertion 384 ps at SS, over the plan's 350)
     - final
     - 57.3
     - 0
     - 11.0
     - 0
     - 0
     - not run
     - 112,572
     - 62 %
   * - L3, clock leaves of 30 within 50 um, trunk buffers every 80 um
     - final
     - 41.4
     - 0
     - 12.1
     - 0
     - 0
     - not run
     - 111,012
     - 61 %
   * - S10, make signoff with --record of commit ae6bb18 (L3's layout): base
       SIGNOFF FAIL on mutants alone (24 of 30 with that testbench); the
       second stepping's late run failed every seed on its synthesized
       netlist (review row W16), and the run was stopped before its
       sign-off
     - sign-off
     - 51.9
     - 0
     - 11.9
     - 0
     - 0
     - 0
     - 111,012
     - 61 %
   * - L4, lane 1's pass-over takes a valid lane 0 search only; the slot
       between the bank rows closed to global routes on M2 to M4 (one track
       over on 2 edges without it)
     - final
     - 49.7
     - 0
     - 11.9
     - 0
     - 0
     - not run
     - 110,279
     - 61 %
   * - S11, make signoff steps with --record, base and second stepping
       (SIGNOFF PASS for both after the tap finder's fix)
     - sign-off
     - 63.6 / 58.9
     - 0
     - 12.5 / 12.5
     - 0
     - 0 / 0
     - 0 / 0
     - 110,279 / 110,549
     - 61 %
   * - R1, make signoff with --release of commit ed211fb: base SIGNOFF
       PASS under the release bars; the second stepping's own checks
       passed and its sign-off found the disk full
     - sign-off
     - 63.6
     - 0
     - 12.5
     - 0
     - 0
     - 0
     - 110,279
     - 61 %
   * - R2, make signoff with --release of commit 860882a (release 1.2):
       SIGNOFF PASS for both steppings under the release bars
     - sign-off
     - 63.6 / 58.9
     - 0
     - 12.5 / 12.5
     - 0
     - 0 / 0
     - 0 / 0
     - 110,279 / 110,549
     - 61 %
   * - H2, chains ordered by clock leaf after the tree, delay cells for
       hold repair (3,509 hold buffers against 8,974 in R2); sign-off
       slack and electrical checks only
     - final
     - 37.3
     - 0
     - 12.1
     - 0
     - 0
     - not run
     - 103,781
     - 60 %
   * - I1, release 1.3 candidate with clock gates from synthesis (run
       A2): 52.53% at the floorplan, 6,005 hold buffers; flow's own report
     - final
     - 39.2
     - 0
     - 12.2
     - 0
     - 0
     - not run
     - not kept
     - 58 %
   * - I2, the same without clock gates (run A3 as released): 53.89% at
       the floorplan, 3,526 hold buffers; flow's own report
     - final
     - 50.8
     - 0
     - 12.2
     - 0
     - 0
     - not run
     - 100,569
     - 60 %
   * - S12, make signoff steps with --record, base (commit 26bd818) and
       second stepping (commit 395a305): SIGNOFF PASS for both
     - sign-off
     - 42.1 / 41.4
     - 0
     - 11.8 / 11.8
     - 0
     - 0 / 0
     - 0 / 0
     - 100,488 / 100,762
     - 60 %
   * - R3, make signoff with --release of commit 1b0d8b0 (release 1.3):
       SIGNOFF PASS for both steppings under the release bars; layouts
       the same files as S12's
     - sign-off
     - 42.1 / 41.4
     - 0
     - 11.8 / 11.8
     - 0
     - 0 / 0
     - 0 / 0
     - 100,488 / 100,762
     - 60 %
   * - N1, release 1.4 RTL (the five mends), flow of release 1.3
     - global route
     - 28.7
     - 0
     - 10.0
     - 1
     - not run
     - not run
     - 86,614 at synthesis
     - not run
   * - N2, strip east of the bank array held to 35% density in global
       placement; flow's own report
     - final
     - 50.4
     - 0
     - 12.3
     - 0
     - 0
     - not run
     - 97,406 placed
     - 60 %
   * - E22 and E23, second stepping on N2 by its script: 314 cells added
       (E22), then 294 with the lateness picked before its compare and bank
       bits in the nets' polarity (E23); flow's own report of E23
     - final
     - 7.6
     - 0
     - 7.0
     - 0
     - 0
     - not run
     - 294 added
     - 60 %
   * - S13, make signoff with --record of commit 4390b64 on a clean
       checkout: base SIGNOFF PASS (same DEF as N2); second stepping
       (E23) SIGNOFF FAIL on its equivalence and RTL checks
     - sign-off
     - 60.0
     - 0
     - 12.2
     - 0
     - 0
     - 0
     - 100,963
     - 60 %
   * - R4, sign-off of the base with --release on S13's build, clean
       checkout of commit 0d7d79a: SIGNOFF PASS, 30 passed
     - sign-off
     - 60.0
     - 0
     - 12.2
     - 0
     - 0
     - 0
     - 100,963
     - 60 %
   * - E24 and E25, the change script mended (298 and 297 cells added,
       none moved); flow's own report of E25
     - final
     - 8.8
     - 0
     - 7.1
     - 0
     - 0
     - not run
     - 297 added
     - 60 %
   * - S14, sign-off of E24 with --record: bank 15's mark unequal, stopped
     - sign-off
     - not reached
     - not reached
     - not reached
     - 0
     - 0
     - not reached
     - 298 added
     - 60 %
   * - S15, sign-off of E25 with --record: SIGNOFF PASS, 29 passed
     - sign-off
     - 19.7
     - 0
     - 7.3
     - 0
     - 0
     - 0
     - 101,260
     - 60 %
   * - R5, make signoff with --release of commit a8292bd: base SIGNOFF
       PASS, 30 passed (same DEF as S13); stopped at the interval sweep's
       runner fault
     - sign-off
     - 60.0
     - 0
     - 12.2
     - 0
     - 0
     - 0
     - 100,963
     - 60 %
   * - R6, make signoff with --release of commit 36c22ba: base SIGNOFF
       PASS, 30 passed (same layout as R5); ended by a restart of the
       environment during the second stepping's own checks
     - sign-off
     - 60.0
     - 0
     - 12.2
     - 0
     - 0
     - 0
     - 100,963
     - 60 %
   * - N3, release 1.4 RTL with the held NE; cells swell from 80% route
       demand (0.9, 0.85 and 0.75 left one or two edges one track over);
       flow's own report
     - final
     - 39.5
     - 0
     - 12.2
     - 0
     - 0
     - not run
     - 99,107 placed
     - 60 %
   * - E26, second stepping on N3 by its script: 296 cells added, none
       moved; flow's own report
     - final
     - 17.7
     - 0
     - 11.7
     - 0
     - 0
     - not run
     - 296 added
     - 60 %
   * - S16, make signoff with --record of commit d6a2984 on a clean
       checkout: base SIGNOFF FAIL on the mutant check alone, 28 passed
       (same DEF as N3)
     - sign-off
     - 51.0
     - 0
     - 12.1
     - 0
     - 0
     - 0
     - 103,428
     - 60 %
   * - S16, second stepping (same DEF as E26): SIGNOFF FAIL on the mutant
       check alone, 28 passed
     - sign-off
     - 30.9
     - 0
     - 11.7
     - 0
     - 0
     - 0
     - 103,724
     - 60 %
   * - R7, make signoff with --release of commit 0c0a426 on a clean
       checkout: both steppings SIGNOFF FAIL on the open mutant rows
       alone, 29 passed each (same DEFs as S16); second stepping shown in
       S16's row
     - sign-off
     - 51.0
     - 0
     - 12.1
     - 0
     - 0
     - 0
     - 103,428
     - 60 %
   * - S17, make signoff with --release of commit 0e765b4 on a clean
       checkout: both steppings SIGNOFF PASS, 30 passed each (same DEFs as
       S16); second stepping shown in S16's row
     - sign-off
     - 51.0
     - 0
     - 12.1
     - 0
     - 0
     - 0
     - 103,428
     - 60 %

The DRC count is the deck's judged violations. In runs S6 to S11, R1 and R2
the deck ran on a sample of 101 of the die's 504 windows, and it also found
85,759 (base) and 86,174 (second stepping, 86,095 from run S8 on) markers in
15 rules that stock blocks break too, which it does not judge; in runs S11 and
R2 it found 86,205 and 86,320 of them, and in run S12 85,069 and 85,650 in 14
rules. The router's own check reported no marker in either layout.
