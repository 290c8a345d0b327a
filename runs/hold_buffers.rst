.. ============================================================================
.. hold_buffers.rst : runs H0 to H2, hold buffers
.. ============================================================================

=====================================
Runs H0 to H2: hold buffers
=====================================

1 Cause
=======

The layout of run R2 carries 8,974 hold buffers. ``flow/hold_classes.py``
follows each of them forward through other hold buffers to the pins that
its path ends at, and back to an input port where the path starts at one
(``make hold-classes`` runs it on the final layout). Its count on the final
DEF of R2 is given below.

=========================================  =======  ===================
Class                                      Buffers  Drive a hold buffer
=========================================  =======  ===================
From an input port                             380                  227
Scan links, ending at SI                     4,902                  647
Functional, ending at a register's D           240                   45
Functional, ending at a macro pin            3,175                2,125
Functional, ending in logic                    276                   95
Ending at an output port                         1                    0
All hold buffers                             8,974                3,139
=========================================  =======  ===================

Repair names a hold buffer hold<N> at the top level and <unit>/hold<N> where
it puts it inside a unit. The earlier count of 5,514 took only the first
kind and left out the 3,321 buffers under the bank array, nearly all on the
state banks' data, address and enable pins. The macros' views give a hold
time of 50 ps at every corner, so each of those pins needs about 35 ps of
delay at FF, which took chains of two or three BUFx2.

The input ports are ret_data (283), enq_data (49) and scan_in (48). Their
input delay counts from the mean clock arrival, which the port registers'
capture clock, with its late derate, follows by about 25 ps at FF.

A shift link between two registers of one clock leaf has about 12 ps in
hand at FF (27.5 ps clock to output against 8 ps of uncertainty, 6.7 ps of
hold time and under 1 ps of skew). Between two leaves it also sees their
skew and the derate on every tree cell that the two clock paths do not
share. The chains are stitched by location before the tree exists, and the
worst such link of R2 missed by 37 ps once the tree was built::

  Found 2615 endpoints with hold violations.
  0 | ... | -37.227 | -4217.062 | u_config/cfg\[236\]$_SDFFE_PP1P_/SI

2 Changes
=========

``flow/scan_order.tcl`` runs right after the clock trees are built. It
traces each chain of the first stitch from its scan input and, walking
along it, draws the later registers of the same clock leaf that lie at most
24 places ahead up behind the first one. Chain membership, lengths, ports
and synchronizer pairs stay as they are. Buffers and inverters that fed the
old links alone are removed (243 in run H2).

Hold repair at CTS and at global route may use the HB1xp67 to HB4xp67 delay
cells, which DONT_USE_CELLS bars through its ``*xp*`` pattern. They are
freed for that call alone. The routed-layout repair, which repairs setup and
hold in the same rounds, keeps them barred. The late change's scripts
(``flow/eco_late.tcl``, ``flow/eco_points.py``) now count an HB hold cell as
a buffer when they trace the chain and the intake register's loads.

3 Trials
========

Each ordering was judged at the global-route gate, most of them at the
placement seeds 1 to 3. The unchanged flow passed at all three. The first
trials cut one depth-first walk of the clock tree into 15 chains. They left
38 scan-link hold buffers at CTS and 56 to 61 at global route, but their
chain ends lay inside the die. Run H1 ordered each band of the first stitch
afresh, leaf by leaf. Every order that moved many links left gcell edges
over capacity at one seed or more: at the east end of the slot between the bank rows (x =
195 um, y = 45 um), east of the bank array, or in the wheel channels. Kept
in the first stitch's order, the chains routed clean, so the moved links,
not the removal of the old link buffers, push the routes over. The figures
at the global route are listed below.

====  ============================================  ================  ===================
Run   Chains                                        Hold buffers      Overflow (edges),
                                                    (seed 1)          seeds 1 / 2 / 3
====  ============================================  ================  ===================
H0    location, as before                           3,085             0 / 0 / 0
H0d   location, delay cells                         3,118             0 / \- / \-
T1    tree walk                                     555               4 / \- / \-
T2    tree walk, delay cells                        386               3 / \- / \-
T3    T2 from the south-west corner                 \-                1 / \- / \-
T4    T3, leaf paths shortened                      390               4 / \- / \-
T5    T4, vertical steps priced 3 times             \-                1 / \- / \-
H1    bands afresh, leaves in runs, delay cells     1,036             0 / 1 / 1
T6    H1, vertical steps priced alike               \-                \- / 2 / 8
T7    H1, register order by x within a leaf         884               4 / 1 / 1
T8    H1, placement annealed after the stitch       1,036             9 / 0 / 1
T9    H1, bands cut between leaves                  711               5 / \- / \-
T10   bands afresh, pulls within 24 places          1,377             2 / \- / \-
T11   first stitch kept as it is                    \-                \- / \- / 0
H2    first stitch, pulls within 24 places          1,319             0 / 0 / 0
T12   first stitch, pulls within 48 places          1,170             1 / 0 / 1
====  ============================================  ================  ===================

At seeds 2 and 3, H2 left 1,537 and 1,678 hold buffers at the global route.
The counts of this table were taken before the count script followed the
names inside units, so they leave out the buffers on the macro pins. They
compare the orderings with each other only.
Delay cells alone (H0d) hardly change the count, because a single BUFx2
becomes a single HB1xp67. They shorten the chains of buffers, mainly at the
input ports.

4 Results
=========

Runs H0, H1 and H2 were each built by ``make final`` at 8 threads on the RTL
of commit bc055df, H0 with the unchanged flow. The final layouts of H1 and
H2 were also judged by ``signoff run --only slack,electrical``, and both
checks passed on each. The figures of R2 are those of its sign-off run, and
those of H0 to H2 come from the flow's own final extraction unless marked
(s).

=====================================  ========  ========  ==============  ==============
Figure                                 R2        H0        H1              H2
=====================================  ========  ========  ==============  ==============
Hold buffers in the final layout       8,974     not kept  2,877           3,509
Setup slack at SS, func (ps)           +63.6     +38.7     +34.4, +42.4 s  +32.2, +37.3 s
Hold slack at FF, func and shift (ps)  +12.5     +12.1     +12.2, +11.9 s  +12.3, +12.1 s
Cells in the routed layout             110,279   109,138   103,129         103,781
Cell area (um2)                        15,522.9  15,344.9  14,871.3        14,880.4
Global-route overflow (edges)          0         0         0               0
Router markers                         0         0         0               0
=====================================  ========  ========  ==============  ==============

H0's layout was not kept, and its count of 5,359 left out the buffers
inside units. Run H2 is the flow as committed. The classes of its final
layout are listed below.

=========================================  =======  ===================
Class                                      Buffers  Drive a hold buffer
=========================================  =======  ===================
From an input port                             241                   92
Scan links, ending at SI                     1,746                  220
Functional, ending at a register's D           184                   35
Functional, ending at a macro pin            1,268                  130
Functional, ending in logic                     70                   12
Ending at an output port                         0                    0
All hold buffers                             3,509                  489
=========================================  =======  ===================

On the macro pins the delay cells of the repair before routing replace the
chains of BUFx2 with one HB cell, which takes that class from 3,175 to
1,268. H2's hold buffers are 1,313 HB1xp67, 691 HB2xp67, 346 HB3xp67, 60
HB4xp67, 952 BUFx2 and 147 BUFx4; the BUFx2 come from the routed-layout
repair, which pads every end to its 10 ps margin and may not use the delay
cells. ``make scan-shift`` passed on all 16 chains (1,081 to 1,082
cells each, 27 in chain 15), and ``check_targets.py`` passed its 8 checks.
The second stepping was built on H2 (``make eco``): its scan entry points
were found behind the first candidates, it added 273 cells, its setup slack
at SS is +24.7 ps and its hold slack at FF +11.0 ps in the flow's report,
and its scan shift and target checks passed.

5 Open points
=============

The target of this release was half of R2's count, stated as 2,757 from
the count of 5,514 top-level names. Against the full count of 8,974 the
half is 4,487. H2 has 3,509 and the base of run S12 3,452, below 4,487; by
top-level names S12 has 2,305, below 2,757. What is left is about 1,270 on the
macro pins, whose 50 ps hold time stays, about 1,750 on shift links between
leaves, about 240 from the input ports and about 250 on functional paths.
The routed-layout repair adds many of the BUFx2, most of them on shift
links that meet hold by under its 10 ps margin. The input
ports keep about 240 hold buffers, since their budget counts from the mean
clock arrival and the constraints stay as they are. Setup at SS is 26.3 ps
below R2 on the sign-off timer, and H0 on the same RTL is 6.5 ps above H2
in the flow's report. Three placement seeds are a small sample of the congestion margin,
which stays thin at the bank slot and the wheel channels. The full sign-off
command, the second stepping's sign-off and the record check were not run.
