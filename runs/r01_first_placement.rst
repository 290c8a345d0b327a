.. ============================================================================
.. r01_first_placement.rst : first placement of the full design
.. ============================================================================

=====================================
Run r01: first placement, full design
=====================================

The first synthesis of the complete RTL (RELEASE_LANES = 2) gave 71,683
cells, 10,113 um2 of cell area and 13,086 flops. Placed with scan flops, 16
stitched chains and the designed floorplan, the design held 78,294 cells and
53.4% utilization, with setup timed at SS against ideal clocks. A placement of
the same netlist before the scan-chain and keep-out changes gave WNS +33.5 ps.
The run after those changes gave the figures below.

The worst path ran from an intake lane's result register to the write register
of bank 6, ending on bit 63, the record parity::

  Startpoint: g_intake_lane[0].u_lane/result[3]
  Endpoint:   u_bank_array/g_bank[6].u_port.write_data[63]
  slack (VIOLATED)                                   -89.2 ps

Parity over 63 bits was formed after the result register, in the cycle that
carries the record across the die to the bank channel. Synthesis built it as
a chain of five full adders, about 870 ps at SS, and the wire to channel 1
added the rest. The fix moved parity to the bank port, where it is formed from
the port's own write register on the way to the macro (commit 7317b7b).

=======================  =========  ============
Figure                   r01        Limit
=======================  =========  ============
Setup WNS at SS          -89.2 ps   -59 ps
Setup TNS at SS          -592 ps
Worst hold (ideal)       -9.1 ps    0
Cells placed             78,294
Utilization              53.4%
SLVT share               7.6%       35%
=======================  =========  ============

Hold was not repaired in this flow stage, and the clock tree, routing and IR
drop were not run.
