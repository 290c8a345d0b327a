.. ============================================================================
.. layout_lane_turn.rst : base rebuilt with the lane 1 turn
.. ============================================================================

==================================================
Runs R1 to R9: the base rebuilt with the lane turn
==================================================

1 Outcome
=========

The allocator change of review row L6 (a turn for intake lane 1 on a bank
that lane 0 took from it) added 16 registers and about 200 cells to the
allocator. Rebuilt with the flow of run S5, the global route then ended one
or two gcell edges over the adjusted capacity at the mouth of the second bank
channel, and the route gate stopped the build. Routability-driven placement
at a demand target of 0.9 and bank channels 25.2 um wide (from 24 um) give a
route without overflow. The final layout of R8 has no router violation and
meets timing on the flow's own extraction, and the second stepping made on it
by ``flow/eco_late.tcl`` (run E15) adds 272 cells. Every run was made at 8
threads from the same synthesized netlist of its RTL.

2 Runs
======

The runs are listed below. Setup is the worst slack at SS and hold the worst
at FF, in ps, at the global-route gate unless the stage says otherwise.
Overflow counts gcell edges over the adjusted capacity after repair.

=====  ================================================  ========  ========  ========  =====
Run    Change                                            Overflow  SS setup  FF hold   Stage
=====  ================================================  ========  ========  ========  =====
R1     First turn RTL: one turn register and its bank    2         +44.5     +10.0     grt
R2     Turn bit per bank                                 1         +28.1     +10.0     grt
R3     R2, routability-driven final placement at 0.9     1         +29.0     +10.0     grt
R4     R2, routability-driven at 0.9 in both placements  0         +40.0     +10.0     grt
R5     Turn RTL after review (T1, T2), flow of R4        1         +54.8     +10.0     grt
R6     R5 flow with a demand target of 0.85              2         +48.0     +10.1     grt
R7     R5 flow, 40% density over the channel mouths      2         +36.8     +10.1     grt
R8     R5 flow, bank channels 25.2 um                    0         +39.4     +10.0     grt
R8     Same, after routing and repair                    0         +46.2     +12.1     final
R9     R5 flow, bank channels 26.4 um                    1         +43.3     +10.0     grt
E15    Second stepping on R8, 272 cells added            not read  +37.2     +12.1     ECO
=====  ================================================  ========  ========  ========  =====

Routability-driven placement without a demand target (the default of 1.0)
changed nothing in R2: no area of the placement's own route estimate was
above its target. R4 was routed to the end, but its final layout was not
read, since the RTL changed after it.

3 Cause
=======

Every overflowing edge lay within 6 um of one place, the mouth of channel 1
between banks 4 and 5 (x 84 to 92 um, y 86.6 to 88.4 um), and every one was
vertical, against a capacity of 22 to 30 tracks. Two entries of R5's report
are shown below::

   violation type: Vertical congestion
     comment: capacity:29 usage:30 congestion:1
     bbox = (84.3600, 87.7800) - (84.9300, 88.3500) on Layer -

The nets across these edges are the banks' read data and parity terms, from
gates fenced beside the macros to the select logic just north of the mouth,
write data from the north down to the port registers, and scan links from
channel registers to registers north of the array. About 630 wires cross a
mouth against about 1,190 tracks, so the margin is local: the gates of the
four banks of one channel stack at a few x positions on the fence edge. The
router reported that each of these edges still had free tracks, so the
overflow is against the share kept back for the detailed router
(ROUTING_ADJUSTMENT_LOW of 0.25 on M2 and M3), which was left as it is.

A density limit over the mouths (R7) moved the gates further from the
channels and made the route worse, as it had before. A stronger swelling
target (R6) also did not help. Wider channels spread the fenced gates over
more columns, and 25.2 um routed clean. R9 shows that the mouth stays near
its limit at 26.4 um as well, so any later change of the allocator or the
bank array should be judged at the global route first.

4 Not checked here
==================

The whole sign-off of R8 and E15 is the release run. Before it, only the
slack and electrical checks of the sign-off command were run on R8's final
layout (both passed, 39 and 13 items).
