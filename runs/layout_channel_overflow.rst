.. ============================================================================
.. layout_channel_overflow.rst : global-route overflow in the macro channels
.. ============================================================================

=================================================
Run record: global-route overflow in the channels
=================================================

1 Outcome
=========

The first routed layout ended global routing with 269 gcell edges above the
adjusted capacity. The same flow on the RTL with the throughput changes gave
219 at the frozen outline. With the changes below the global route has no
overflow, detailed routing leaves no marker, timing is met at SS and FF on
extracted wires, and the clock check passes at every corner. Every run was
made with THREADS=8.

2 Cause
=======

Of the 269 edges, 256 were vertical, and 254 of these lay in the gcell rows
at or just below one of 14 lines across the whole core. Two entries of the
report and one via of the grid are shown below::

   violation type: Vertical congestion
     comment: capacity:15 usage:18 congestion:3
     bbox = (81.5100, 89.4900) - (82.0800, 90.0600) on Layer -
   violation type: Vertical congestion
     comment: capacity:20 usage:21 congestion:1   (wheel channel, y = 123.69)

   NEW M7 0 + SHAPE STRIPE ( 139995 90382 ) via7_8_275670_156_2_811_340_80

M6 and M8 both run east-west, and the grid joined them directly. Wherever an
M8 strap lies over an M6 strap, the via stack is 275.67 um long and its M7
landing blocks every vertical M7 track of that gcell row. The rows of
overflow and the via bars of the first layout are listed below.

===========================  ==========================================
Via bar (y, um)              Vertical overflow in gcell rows (y, um)
===========================  ==========================================
55.41, 60.21, 64.14, 68.93   54.72 to 68.40, east of the bank array
90.38                        89.49, 90.06 (all four bank channel mouths)
94.38, 99.09                 94.05, 98.04, 98.61
124.62, 129.33               123.69, 124.26, 128.25, 128.82 (wheel pairs)
===========================  ==========================================

The bar at y = 90.38 crosses the bank array 3 um above its top edge, where the
nets of each channel leave it. A density limit over the mouths made this worse
(383 edges), because it moved the gates further from the channels.

Two placement effects used up the margin that was left. The gates between a
bank macro and its port registers (the load select of the read register and
the parity trees) were not fenced, and were placed past the mouth, so each
read bit crossed it three times. Timing-driven placement also filled the
wheel channels to the target density with wheel logic that has no pin on the
macros. In the easternmost channel, 693 nets crossed its middle against
about 900 tracks.

3 Changes
=========

3.1 Power grid
--------------

M7 straps (0.288 um, pitch 10.8 um) now join M6 to M8 at their crossings, and
M6 is no longer joined to M8 directly (flow/pdn.tcl). The straps take 7% of
the M7 tracks, about 24 of the 379 in a bank channel mouth. Static drop was
estimated on the placement after the tree, with the cells at the default
activity of 0.1 and the macros at 2.5 and 1.5 mW, about 184 mW in total. The
figures are listed below and are estimates.

==============  ===================  ===================
Grid            Worst drop, VDD      Worst drop, VSS
==============  ===================  ===================
M6 to M8        38.2 mV (5.5%)       44.0 mV (6.3%)
M7 straps       23.5 mV (3.4%)       21.4 mV (3.1%)
==============  ===================  ===================

3.2 Bank channels
-----------------

A gate whose inputs all come from one bank (its macro, its port registers or
gates already found) joins that bank's fence during global placement
(flow/fences.tcl). This puts 4,563 gates into the channels, and the fences
fill to 15% instead of 10%. Gates with inputs from several banks, such as the
read select, stay free. The nets across each mouth are listed below, with the
old RTL before and after.

=======  ============  =============  ====================================
Channel  Nets before   Nets after     Tracks at the mouth
=======  ============  =============  ====================================
0        1,053         789            about 1,190 (42.6 gcells of 28)
1        1,124         884
2        1,099         889
3          902         651
=======  ============  =============  ====================================

3.3 Wheel channels
------------------

The wheel channels are held to 20% placement density during global placement
(flow/macros.tcl), and the limit is removed before legalization, because the
detailed placer and the placement check take any blockage that is not soft as
a hard one (flow/place.tcl). The channel width is raised from 18.4 to 22.0 um,
which moves the wheel row 14.4 um west. Each change alone left the route
clean on the larger outline of section 6 but thin at the frozen one: with
18.4 um and 20%, 10% less capacity on every layer gave 1,772 overflowing
edges, most in the wheel logic south-east of the bank array, and with
22.0 um and 30%, the route itself kept 2 edges at the south mouth of the
easternmost channel. A width of 24.0 um at 30% also routed clean, with 7 ps
less setup slack than the chosen pair.

3.4 Route gate
--------------

The router writes no congestion report when no edge overflows, and the gate
took a missing report as a failure. The old reports are now removed before
routing, and the gate reads the total of the last congestion table in the
stage log when there is no report (flow/route_gate.py).

4 Bus structure of the bank ports
=================================

Each bank port receives every requestor's buses: 4 x (64 + 8 + 8 + 4 + 4 + 1
+ 1) bits and the sweep word, 369 nets shared by all 16 banks. Placed in the
channel, the selection would bring these 369 nets through the mouth once for
its four banks. Placed outside, as it is, each bank takes 64 + 8 + 1 write
bits and 8 + 1 read bits. Either way about 630 wires cross a mouth with the
65 read bits of each bank, against about 1,190 tracks once the via bars are
gone. The RTL bus structure is therefore not the cause, and no RTL change is
proposed. The read buses (16 x 65 bits into four 16:1 selects) set the
horizontal load above the array, which overflows first when the capacity is
cut by 10%.

5 Figures
=========

The steps on the RTL with the throughput changes are listed below. Setup
slack is at SS and hold slack at FF, in ps, on global-route wires. The
margin column gives the overflow with every layer's capacity cut by a
further 5% and 10% (route before repair). The first four rows were run on
the outline that the flow derived from the larger netlist (280.80 x 177.12
um), the last two on the frozen one.

=====================================  =====  =====  ========  ===========  =======
Step                                   Setup  Hold   Overflow  Margin       Markers
=====================================  =====  =====  ========  ===========  =======
Flow of the first layout               12.5   10.0   148       1,095 2,370  not run
M7 straps                              44.3   10.0   59                     not run
Bank gates fenced                      34.6   10.0   12                     not run
Wheel channels 18.4 um at 30%          29.8   10.0   1                      not run
Flow of the first layout, frozen       32.6   10.0   219       941 2,508    not run
Wheel channels 22.0 um at 20%, frozen  30.8   10.0   0         18 163       0
=====================================  =====  =====  ========  ===========  =======

The last layout was taken to GDS. On extracted wires it has the slack listed
below, in ps, and 89,324 cells at 56% utilization. The latest register clock
arrives at 328.7 ps at SS, against the plan's 350 ps, and the clock slew is
46.9 ps at TT. The router's estimate of the tightest area is 122% of what
detailed routing can fill, over the west wheel macro of the easternmost pair,
and detailed routing still closes there.

======  ==========  ==========  ==========  ==========
Corner  Setup WNS   Setup TNS   Hold WNS    Hold TNS
======  ==========  ==========  ==========  ==========
SS      35.7        0           31.5        0
FF      353.5       0           11.8        0
======  ==========  ==========  ==========  ==========

6 Open
======

The outline is now held in flow/config.mk at the frozen core of 275.67 x
172.26 um (utilization 50.2%). Derived from the larger netlist it had grown
to 280.80 x 177.12 um. On that outline the tree reached 369.2 ps at SS, over
the plan's limit, and moving each clock gate to the centre of its registers
did not help (381 ps), so that change was not kept.

The estimated static drop is still above the 14 mV of the specification at
the default activity. The sign-off drop check, on the workload's power, has
not been run.

Not run: sign-off, equivalence of the new netlists, and the scan shift
simulation. The placement and scan targets (flow/check_targets.py) and the
floorplan checks of continuous integration pass on the layout of section 5.
