.. ============================================================================
.. hold_buffers.rst : runs H0 and H1, hold buffers
.. ============================================================================

=====================================
Runs H0 and H1: hold buffers
=====================================

1 Cause
=======

The layout of run R2 carries 5,514 hold buffers. ``flow/hold_classes.py``
follows each of them forward through other hold buffers to the pins that
its path ends at, and back to an input port where the path starts at one
(``make hold-classes`` runs it on the final layout). Its count on the final
DEF of R2 is given below.

=========================================  =======  ===================
Class                                      Buffers  Drive a hold buffer
=========================================  =======  ===================
From an input port                             380                  227
Scan links, ending at SI                     4,871                  616
Functional, ending at a register's D           240                   45
Functional, ending at a macro pin                0                    0
Functional, ending in logic                     22                    8
Ending at an output port                         1                    0
All hold buffers                             5,514                  896
=========================================  =======  ===================

The input ports are ret_data (283), enq_data (49) and scan_in (48). Their
input delay counts from the mean clock arrival, which the port registers'
capture clock, with its late derate, follows by about 25 ps at FF.

A shift link between two registers of one clock leaf has about 12 ps in
hand at FF (27.5 ps clock to output against 8 ps of uncertainty, 6.7 ps of
hold time and under 1 ps of skew). Between two leaves it also sees their
skew and the derate on every tree cell that the two clock paths do not
share. With the chains stitched by location before the tree exists, the
worst such link missed by 37 ps after the tree was built::

  Found 2615 endpoints with hold violations.
  0 | ... | -37.227 | -4217.062 | u_config/cfg\[236\]$_SDFFE_PP1P_/SI

2 Changes
=========

``flow/scan_order.tcl`` stitches the chains again right after the clock
trees are built. Each core chain keeps the band of the first stitch, its
length within one cell, and its run east through the upper half of the band
and back west through the lower half, but the registers of one clock leaf
now follow each other within the band. Buffers and inverters that fed the
old links alone are removed (243 in run H1).

Hold repair at CTS and at global route may use the HB1xp67 to HB4xp67 delay
cells, which DONT_USE_CELLS bars through its ``*xp*`` pattern. They are
freed for that call alone. The routed-layout repair, which repairs setup and
hold in the same rounds, keeps them barred. The late change's scripts
(``flow/eco_late.tcl``, ``flow/eco_points.py``) now count an HB hold cell as
a buffer when they trace the chain and the intake register's loads.

3 Trials
========

Each ordering was judged at the global-route gate. The first trials cut
one depth-first walk of the clock tree into 15 chains. They left 38
scan-link hold buffers at CTS and 56 to 61 at global route, but their chain
ends lay inside the die, and every one of them left one to four gcell edges
over capacity: at the east end of the slot between the bank rows (x = 195
um, y = 45 um), east of the bank array, or in the channel between wheel
macros 6 and 7. The unchanged flow passed the gate at the same placement.
The figures at the global route are listed below.

====  ==========================================  =======  ========  =========
Run   Chains                                      Hold     Overflow  SS setup
                                                  buffers  (edges)   (ps)
====  ==========================================  =======  ========  =========
H0    location, as before                           3,085  0         +32.2
H0d   location, delay cells                         3,118  0         +26.1
T1    tree walk                                       555  4         +25.3
T2    tree walk, delay cells                          386  3         \-
T3    T2 from the south-west corner                    \-  1         \-
T4    T3, leaf paths shortened                        390  4         +33.3
T5    T4, vertical steps priced 3 times               \-  1         \-
T6    bands, leaves in runs, delay cells            1,036  0         +29.0
T7    T6, bands cut between leaves                    711  5         \-
T8    T6, leaves drawn into runs over 24 cells      1,377  2         \-
====  ==========================================  =======  ========  =========

Run H1 is T6 built to the end. Delay cells alone (H0d) hardly change the
count, because a single BUFx2 becomes a single HB1xp67. They shorten the
chains of buffers, mainly at the input ports.

4 Results
=========

Run H0 is the unchanged flow and run H1 the flow with both changes, each
``make final`` at 8 threads on the RTL of commit bc055df. H1's final
layout was also judged by ``signoff run --only slack,electrical`` (both
passed). The figures of R2 are those of its sign-off run, and those of H0
and H1 come from the flow's own final extraction unless marked (s).

=========================================  ==========  ==========  ==============
Figure                                     R2          H0          H1
=========================================  ==========  ==========  ==============
Hold buffers in the final layout           5,514       5,359       1,559
Setup slack at SS, func (ps)               +63.6       +38.7       +34.4, +42.4 (s)
Hold slack at FF, func and shift (ps)      +12.5       +12.1       +12.2, +11.9 (s)
Cells in the routed layout                 110,279     109,138     103,129
Cell area (um2)                            15,522.9    15,344.9    14,871.3
Global-route overflow (edges)              0           0           0
Router markers                             0           0           0
=========================================  ==========  ==========  ==============

The classes of H1's final layout are listed below.

=========================================  =======  ===================
Class                                      Buffers  Drive a hold buffer
=========================================  =======  ===================
From an input port                             229                   79
Scan links, ending at SI                     1,149                  156
Functional, ending at a register's D           176                   29
Functional, ending at a macro pin                0                    0
Functional, ending in logic                      5                    0
Ending at an output port                         0                    0
All hold buffers                             1,559                  264
=========================================  =======  ===================

Of H1's hold buffers, 518 were placed at CTS, 518 more at global route and
523 (all BUFx2) by the routed-layout repair, which pads every end to its
10 ps margin. ``make scan-shift`` passed on all 16 chains (1,081 to 1,082
cells each, 27 in chain 15), and ``check_targets.py`` passed its 8 checks.
The second stepping was built on H1 (``make eco``): its scan entry points
were found behind the first candidates, it added 273 cells, its setup slack
at SS is +26.1 ps and its hold slack at FF +12.0 ps in the flow's report,
and its scan shift and target checks passed.

5 Open points
=============

The congestion margin is thin. H1 passes the gate at PLACE_SEED 1, but at
seeds 2 and 3 the same flow left one gcell edge one track over capacity,
where the unchanged flow passed at both. Stitching again in the same order
as the first stitch passed at seed 3, so the new order, not the removal of
the old link buffers, moves the routes over the limit.

The input ports keep about 230 hold buffers, since their budget counts from
the mean clock arrival and the constraints stay as they are. Setup at SS is
21 ps below R2 on the sign-off timer, and H0 on the same RTL is about 4 ps
above H1 in the flow's report. The full sign-off command, the second
stepping's sign-off and the record check were not run.
