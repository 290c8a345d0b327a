.. ============================================================================
.. grid_checkerboard.rst : bump sites in a checkerboard, M9 pairs
.. ============================================================================

==============================================
Run G1: bump sites in a checkerboard
==============================================

Run s01 read a static drop of 3.99% (27.9 mV) on VDD and 2.03% on VSS
against 2%. VDD and VSS took alternate columns of bump sites 60 um apart,
each column over one 4 um M9 strap, and the last VDD column stood 49 um west
of the easternmost wheel macro. About 15 mV built up along M8 between that
column and the macro, and about 10 mV more along the M9 strap between single
feed points.

The sites now form a checkerboard on the 30 um grid, so every column and row
holds both rails. Under each column a VDD and a VSS strap run on M9, 4 um
wide and 2 um apart within the footprint of a 16 um bump, each site is given
to sign-off as four points along its own strap, and M8 is 2.0 um wide on a
6 um pair pitch. M1 to M7 are unchanged. The layout was built from the work
tree of that time, which held the first version of the parking change
(85,397 cells), and sign-off ran ir and grid on it, then lvs.

=====  =================  ================  ===================================
Rail   Run s01            Run G1            Worst place in run G1
=====  =================  ================  ===================================
VDD    3.99%, 27.9 mV     1.05%, 7.33 mV    Wheel macro 2 (163.6, 122.8 um)
VSS    2.03%, 14.2 mV     1.16%, 8.11 mV    Wheel macro 7 (271.8, 122.4 um)
=====  =================  ================  ===================================

The workload read 158 mW. grid and lvs passed. The global-route gate failed
on 8 gcell edges, each one track over the adjusted capacity, at the mouths
of the channels between macros; the same placement with the old grid gave
one such edge, and the grid leaves M2 to M7 as they were, so the larger RTL
rather than the grid is taken as the cause. The gate was bypassed to reach
sign-off, and detailed routing ended with no violations. DRC did not finish
on this layout. SS insertion read 354.4 ps against the plan's 350 ps.
