.. ============================================================================
.. signoff_release.rst : runs S6 and S7, release 1.0
.. ============================================================================

=====================================================
Runs S6 and S7: release 1.0 of both steppings
=====================================================

1 Outcome
=========

Run S7 is the release run: ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of commit 2cbe038 at 8 threads. It rebuilt the base layout
from synthesis (the layout of run R8), made the second stepping on it by
``flow/eco_late.tcl``, ran every own check and wrote the views of both, and
judged both steppings under the release bars. It ended with exit status
0::

  SIGNOFF PASS ccu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS ccu_eco: 30 passed; not applicable: antenna, rebuilt, levels,
  faults

Both record checks found every main figure equal to run S6's, as the flow
repeats exactly at 8 threads. The RTL comparison of both steppings passed,
but is not a full proof: 174 of 44,032 compare points of the base and 402 of
44,350 of the second stepping rest on 20,000 random cycles.

A release compares its main figures with runs/signoff.csv, which only a run
of its own may write. Run S6 wrote it: ``signoff run signoff/ccu.toml -j 8
--record`` on the base layout of commit a414c78, and ``signoff run
signoff/ccu_eco.toml -j 8 --record`` on the second stepping of commit
afbd11c, whose layout is the same. The first second-stepping run of S6, on
the patch of a414c78, failed equivalence on the 16 turn registers of the
allocator (design review, row T8), and failed the late run on the final
netlist, with the same symptom as the RTL run of the later patch. It was
stopped before its last checks::

  FAIL  equiv        5 of 6 items passed, 1787 s
        fail registers: 16 of 13894 registers' next states differ from the
        synthesised netlist: u_bank_alloc.lane1_turn[0], ...
  FAIL  gatesim      23 of 24 items passed, 2639 s
        fail final/test=late,seed=23: ... closed bank: lane 1 record sent
        in cycle 9533 has had no credit for 190 cycles

The patch was corrected in commit 7aab75b and the second stepping's S6 run
was made again on it::

  SIGNOFF PASS ccu_eco: 29 passed; not applicable: antenna, rebuilt, levels,
  faults, record

The base run of S6 ended with::

  SIGNOFF PASS ccu: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, record

2 Figures
=========

The main figures of both steppings are listed below, from run S7.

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


3 Worst paths
=============

3.1 Base, setup at SS
---------------------

The worst setup path of the mode func at SS has a slack of +54.2 ps. It runs
inside the intake, from the port register of return lane 0
(u_intake/port_data[2]) to the credit count of lane 0
(u_intake/g_lane[0].owed[1]), through 35 cells. The launch clock arrives
after 296.8 ps and the register's output after another 69 ps. The data then
spends 988 ps in the count's arithmetic: a chain of nine full adders and the
AO and OA gates of the saturating update, almost all of it in cells (the
largest load on the way is 9.1 fF, on a gate with 11 loads). The capture clock arrives 260.6 ps into the next cycle, the
reconvergence credit gives back 23.5 ps, and the uncertainty and setup time
take 35 and 17.6 ps::

  Startpoint: u_intake/port_data[2]$_DFF_P_
  Endpoint: u_intake/g_lane[0].owed[1]$_SDFF_PP0_
     1    1.7389    0.0345    0.0691    0.3658 v u_intake/port_data[2]$_DFF_P_/QN
     ...
     1    0.5888    0.0155    0.0339    1.3538 v u_intake/_6449_/Y (AO32x1_ASAP7_75t_L)
                                        1.3539   data arrival time
                                        1.4080   data required time
                                        0.0542   slack (MET)

3.2 Base, hold at FF
--------------------

The worst hold path at FF has a slack of +12.2 ps. It is a scan link with no
logic between two registers on one clock leaf (clkbuf_leaf_361_clk), from
u_bank_alloc/wh_flight_queue[1] to the SI pin of
g_wheel_lane[0].u_lane/queue[15]. The data arrives 27.5 ps after the launch
clock (clock to output 27.2 ps, wire 0.3 ps). The capture clock is 23.7 ps
later than the launch clock on the derated path, of which the reconvergence
credit gives back 23.1 ps, and the uncertainty of 8 ps and the hold time of
6.7 ps take the rest::

  Startpoint: u_bank_alloc/wh_flight_queue[1]$_DFF_P_
  Endpoint: g_wheel_lane[0].u_lane/queue[15]$_DFFE_PP_
                    0.0102    0.0003    0.1992 v g_wheel_lane[0].u_lane/queue[15]$_DFFE_PP_/SI
                                        0.1870   data required time
                                        0.0122   slack (MET)

3.3 Second stepping, setup at SS
--------------------------------

The worst setup path of the second stepping at SS has a slack of +52.8 ps.
It starts at the bank register of intake lane 0's window
(g_intake_lane[0].u_lane/bank[3]) and ends in wheel lane 0
(g_wheel_lane[0].u_lane/stage[1][20]). After the launch clock (301.3 ps)
and the register's output (95.0 ps, at a load of 5.7 fF), the change's bank
compare and the gate on the intake request take 147 ps in four cells. The
allocator's intake pick, the intake claim on the bank, the wheel pick and the
wheel grant then take 625 ps in 26 cells, and the wheel lane's stage logic
180 ps in five, the last a hold buffer::

  Startpoint: g_intake_lane[0].u_lane/bank[3]$_DFFE_PP_
  Endpoint: g_wheel_lane[0].u_lane/stage[1][20]$_DFF_P_
     4    5.6913    0.0803    0.0950    0.3963 ^ g_intake_lane[0].u_lane/bank[3]$_DFFE_PP_/QN
                              0.0268    0.5433 v u_bank_alloc/eco_late_300/Y
                              0.0210    1.1678 ^ u_bank_alloc/_18142_/Y
                              0.0239    1.3483 ^ hold25849/Y
                                        1.3483   data arrival time
                                        1.4012   data required time
                                        0.0528   slack (MET)

3.4 Second stepping, hold at FF
-------------------------------

The worst hold path of the second stepping at FF is the scan link of section
3.2, at the same +12.2 ps.


4 Hold buffers
==============

Hold repair in the flow left 5,730 buffers in the base layout (3,896
BUFx2 and 1,834 BUFx4, named hold*), 6.3% of its 91,528 cells, and the
second stepping adds none. They were counted from the final DEF, by name,
and their loads were sorted by the cell they drive. The table below gives
where they sit and what they feed.

=========================================  ======
Where they sit                             Count
=========================================  ======
Bank array rows (y below 88 um)            3,377
Between the array and y = 150 um           1,233
North of the wheel row (y above 150 um)    1,120
=========================================  ======

=========================================  ======
Loads of their outputs                     Count
=========================================  ======
Scan input (SI) of a register              2,275
Another hold buffer (chains of buffers)    1,970
Other logic                                  791
Write data pins of the state banks           374
Data input (D) of a register                 262
Address and enable pins of the macros         79
=========================================  ======

Most of them pad scan links: chains are stitched by location, so
neighbouring registers on one clock leaf follow each other with no logic
between, and at FF such a link is shorter than the hold time and the 8 ps
uncertainty. The rest pad the write data into the state banks, whose
typical-only timing views give the same hold time at every corner.

5 DRC and routing markers
=========================

The router's own check reported 0 markers after detailed routing. The
sign-off deck ran 258 rules on 101 of the die's 504 windows (a sample that
the sign-off command draws; another seed draws other windows), and judged 0
violations. It also found 85,759 markers in 15 rules that stock blocks break
too, which it does not judge. The deck was not run on the other 403 windows.

6 Own checks
============

The project's own checks of run S7 all passed. Their results are listed
below, base first and second stepping after the slash.

===========================================  ===================================
Check                                        Result
===========================================  ===================================
Clock insertion at SS, mean / worst          281.1 / 294.0 ps; 281.2 / 294.0 ps
Port registers from the mean, SS             4.5 ps / 4.5 ps
Clock slew at TT, every tree pin             29.4 ps / 30.6 ps
Floorplan, pins, macros, chains, layers,     8 checks passed / 8 checks passed
density and SLVT share (check_targets)       (SLVT 3.7% / 3.8%)
Supply nets against the base                 no difference in 125,880 VDD and
                                             126,023 VSS wires and vias
Four-state reset run                         BENCH PASS / BENCH PASS
Internal bench                               11 passed, 1 listed miss /
                                             12 passed, 3 listed misses
Scan shift through every chain               16 chains pass / 16 chains pass
Hand-off views, read back                    written and read / written and read
Each check on an input that must fail it     failed as expected
===========================================  ===================================

The listed misses of the internal bench are the 1,138-slot case of review
row S6 (1.167 requests per cycle) and, in the second stepping, the two
closed-bank cases of review row L2 (lane 1 without a credit for 190 cycles
and more at SLOT_CYCLES 2, and for over 2,192 cycles at SLOT_CYCLES 1). All
three stand in signoff/pending with their figures.

7 Next steps for margin
=======================

* Setup at SS (+54.2 ps): the credit count of each intake lane adds the
  returns of a whole port record in one cycle. Decoding the record's
  type into per-lane increments at the port register would take the nine
  full adders off the path.
* Hold at FF (+12.2 ps) and the 5,730 hold buffers: stitching the chains
  so that consecutive registers sit on different leaves, or with a gate
  between them, would remove most of the 2,275 scan-link buffers and
  about 4% of the cells.
* The mouth of the second bank channel is at its routing limit (runs R1
  to R9), with the fenced gates of four banks stacked at a few x positions
  on the fence edge. Spreading them over the channel's width at the top of
  the fence is the next thing to try there, judged at the global route.
* The second stepping's L2 case needs the turns held while a bank is
  closed, about 34 cells; the change's budget needs room for them, for
  example by one copy of the late bank registers instead of two.
