.. ============================================================================
.. layout_first_route.rst : first layout through routing and GDS
.. ============================================================================

=================================
Run record: first route to GDS
=================================

1 Outcome
=========

The full design was taken from the synthesized netlist through the clock
tree, global and detailed routing, the repair on the routed layout and the
GDS merge. The last run was made with THREADS=6, because a sign-off run
shared the machine. Timing is met at SS and FF on extracted wires, the
router leaves no marker, and the clock check passes at every corner. Global
routing still lists 269 gcell edges above the adjusted capacity, so the
route gate fails, and the later stages were run from the gated database by
hand.

2 Causes and fixes
==================

2.1 Macro pins off the M4 tracks
--------------------------------

The first detailed route stopped before it began::

   [ERROR DRT-0073] No access point for u_bank_array/g_bank\[12\].u_port.u_bank.u_macro/rd_out[0]
   (fakeram_256x64). 2582 pins have none ... 2582 pins of blocks lie on no
   track of their layer

The upper bank row and the wheel row stood on plain row boundaries, and
their M4 pins fell between M4 tracks. Macros now move in steps of both the
row height and the M4 pitch (2.16 um), as the bottom row of the core does.

2.2 Macro backs and pins
------------------------

With the pins on track, the route ended with 483 markers, 1,320 more among
the macros' own shapes, and no convergence::

   [WARNING DRT-9910] 484 violations are left after 5 rounds; this layout does not close.
   [WARNING DRT-9916] 1320 violation(s) among cells ... (first: Metal Spacing on M4)

Two causes were found. Backs of neighbouring pairs stood 0.02 um apart (the
macro widths are no multiple of the site), which breaks metal spacing between
their obstructions. A gap of 0.1 um is now kept. The other markers sat at
the pins of single wheel macros, signal against supply on M4. Moving the
wheel row by a few sites moved the markers to other macros, and in each case
an M5 track crossed the pin span of the macros with markers and of none
without. Each macro is now moved east by whole sites until no M5 track
crosses its pins, and the route closes with no marker.

2.3 Bank port registers outside their channel
---------------------------------------------

The first global route overflowed over the backs of the bank pairs, where
only M6 runs across horizontally: registers of bank 10 were placed in
channel 1, and their nets crossed the macros. The port registers of each
bank are now fenced into the half of the channel beside their own macro
during global placement. A fence of the whole channel let the placer pull
the lower banks' registers to the channel mouth, and fencing the gates by
connectivity drew the shared read select into one channel (-1,038 ps). The
fences are removed after legal placement, since the tree builder otherwise
left the channels to leaf buffers at their mouths (108 ps of clock slew at
SS).

2.4 Clock tree
--------------

Taking the macros' clock pins off before the tree and hanging them on
register leaves afterwards overloaded the leaves near the wheel macros (72 ps
of clock slew at TT, 4,185 hold buffers). The tree builder used here already
gives each macro clock pin a leaf buffer of its own at the registers' depth,
so the pins are left connected. Later, with port buffers in place, the trunk
nets reached 70 ps at TT, and the distance between tree buffers is now held
to 60 um.

2.5 Sign-off findings
---------------------

A partial sign-off run (slack, electrical, clocks) on the layout before the
last one passed slack in every mode and corner and failed electrical::

   fail slew/func/SS: 23 pins over; worst scan_en_branch_16/A 1.48 ns (at most 0.32)
   fail port_buffers: 34 ports meet logic with no buffer or pad between: enq_valid, ret_valid[0], ...

The port drove the 28 branches of the scan_en tree across the die. A root
buffer beside the port and a trunk buffer for each band of the die now sit
between them. Each switching port now gets a buffer at placement. The same
layout read -0.4 ps of hold at FF in the flow's final extraction, where the
repair had read 6.0 ps from a quicker extraction. The repair now prices
every net exactly and keeps 10 ps of hold.

3 Figures
=========

The figures of each step are listed below. Setup slack is at SS and hold
slack at FF, in ps, on global-route estimates. Overflow counts the gcell
edges above the adjusted capacity after repair, and markers are those left
by detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Step
     - Setup WNS
     - Hold WNS
     - Overflow edges
     - Markers
   * - Macros off the M4 tracks, no fences
     - 22.1
     - 10.0
     - 1,624
     - no access point
   * - Pins on track, one fence per channel
     - 25.4
     - 10.0
     - 2,048
     - not routed
   * - Upper layers adjusted by 0.10, fences end at the array
     - 34.9
     - 10.0
     - 435
     - 483, and 1,320 among macros
   * - A fence beside each bank
     - 31.9
     - 10.0
     - 266
     - 481
   * - Back gap of 0.1 um
     - 31.3
     - 10.0
     - 305
     - 1,252
   * - Pins clear of M5 tracks
     - 24.1
     - 10.0
     - 218
     - 0
   * - Port buffers, scan_en trunk, tree buffers 60 um apart
     - 24.7
     - 10.0
     - 269
     - 0

On extracted wires the last layout has the slack listed below, in ps.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - SS
     - 31.7
     - 0
     - 20.3
     - 0
   * - FF
     - 365.7
     - 0
     - 11.5
     - 0

A partial sign-off run (slack, electrical, clocks) on the last layout passed
all three groups: slack in 42 items, electrical in 13 and clocks in 16. It
took 34 minutes, most of it in the clock audit. Its worst slack on its own
extraction is listed below, in ps.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - 39.6
     - 32.2
   * - func
     - TT
     - 286.2
     - 18.6
   * - func
     - FF
     - 364.1
     - 12.1
   * - shift
     - SS
     - 3,049.6
     - 32.2
   * - shift
     - TT
     - 3,099.5
     - 18.6
   * - shift
     - FF
     - 3,126.4
     - 12.1

4 Open
======

The route gate fails on 269 gcell edges above the adjusted capacity (333
tracks). The router reports free tracks on every one of them (GRT-9010),
and detailed routing closes, but the target asks for no overflow. Most lie
in the gcell row just above the bank array, where all nets of a channel's
four ports enter it and the core M5 and M6 straps with their via arrays cut
the vertical tracks, and in the channels of the two east wheel pairs. A
density limit of 30 % over the mouths made it worse (383 edges) and was
taken back.

Not run here: the full sign-off, equivalence of the routed netlist, and the
scan shift simulation on the routed netlist. The structural chain check
(flow/check_targets.py) passes on the first placement and finds every scan
cell chained in the final layout, but it fails on the placed database,
where repair drove scan_out[14] through an inverter from a gate.
