.. ============================================================================
.. scan_enable_slew.rst : scan enable slew, and placement trials
.. ============================================================================

=================================================
Runs F1 and P1 to P6: scan enable slew
=================================================

Run F1 is the layout of commit c011755, the first with the park sweep, built
from synthesis to GDS at 8 threads with no global-route overflow, SS setup
+50.5 ps, FF hold +12.3 ps and no router markers. The whole sign-off command
ran on it (the testbench of that commit, ten runs). Among its misses, the
electrical check read::

  slew/func/SS: 40 pins over; worst u_wheel/g_map[42].u_gate.u_icg/SE
  0.4081 ns (at most 0.32)

Every pin over was a scan enable pin. The scan enable tree is planned on the
first global placement and kept under dont_touch, and the functional
constraints hold scan_en at 0, so neither the placement nor any later repair
had looked at it. With the case lifted, the path to that pin read::

  scan_en_leaf_348/Y (BUFx4)   32 loads, 85.0 fF, 216.5 ps slew
  u_wheel/g_map[42].u_gate.u_icg/SE         386.0 ps slew

The leaf's flops had spread since the tree was planned. Three repairs were
tried, each judged at the global-route gate. Rebuilding the tree on the
final placement (P1) left one or two gcell edges over the adjusted capacity,
always at the north end of the bank channel at x = 77 to 101 um, where the
grid's M2 to M5 via stacks leave a gcell column of 18 tracks against 30 beside
it. Routability-driven placement on top of it (P2) left two. A placement
density of 0.60 (P3) left one. Trials P4 to P6 also carried an RTL change
that selected the wake candidates inside each bank channel, and a density cap
at the channel tops; they left one to six edges and were dropped, and the RTL
change was not kept.

The repair that was kept works on the routed layout. The routed-layout repair
runs with the case on scan_en lifted and the port's paths untimed, so that it
repairs the slew and load of those nets together with its usual rounds. It
found 4 nets over the limit on its own extraction, inserted 5 buffers and
resized 4 cells, and afterwards no pin was over its limit with scan_en free.

======  =========================================  ========  =========  ========
Run     Change                                     Overflow  SS setup   FF hold
======  =========================================  ========  =========  ========
F1      commit c011755                             0         +50.5      +12.3
P1      tree rebuilt after placement               2         +49.9 (g)  +10.0 (g)
P2      P1, routability-driven placement           2         +49.9 (g)  +10.0 (g)
P3      P1, density 0.60, RTL trial                1         +41.2 (g)  +10.0 (g)
P4      P1, RTL trial                              5         +33.8 (g)  +10.0 (g)
P5      P3, channel tops at 30%                    3         +42.4 (g)  +10.0 (g)
P6      P4, channel tops at 30%                    6         +48.4 (g)  +10.0 (g)
F1e     F1 from routing, scan_en repaired          0         +50.5      +12.3
======  =========================================  ========  =========  ========

Slacks marked (g) are those of the global-route gate on estimated wires; the
others are the final layout's on the flow's own extraction. The run F1 also
failed shift-mode hold from the ts_clk time register to the first
synchronizer stages (below) and the record check, which had no row yet.

The shift SDC had lost its ts_clk to clk exceptions in commit c82a73d, after
run s01 reported them as matching no path. Without them, shift mode times
the first synchronizer stage's D pin against the time register, although
scan_en selects the chain input there, and hold missed by 218 ps at SS on 25
endpoints.
