.. ============================================================================
.. wake_hold.rst : other wakes of a bank behind a stream of returns
.. ============================================================================

===================================================
Run B4: the wake window under a stream of returns
===================================================

1 Case
======

In release 1.2 each intake write of a woken word that landed in the wake
window opened it again for 5 cycles. A woken queue whose intake operations
came less than 5 cycles apart therefore kept the window of its bank open,
and every other wake of that bank waited. The bank port of release 1.3
closes the window 5 cycles after the wake (interface specification,
section 6.7).

The internal bench's wake hold run parks all 256 queues of bank 9 at
SLOT_CYCLES 1. Classes 1 to 7 park for 2,600 to 4,040 slots and class 0 for
1,100. Queue 2064 of class 0 is parked last, and returns to it arrive every
4 cycles from before its wake. From the wake on they come every 4 cycles for
12,000 cycles and every 2 cycles for 12,000 more. Every wake of the bank's
other queues is judged against the bound of section 6.7, 8,191 slots plus
the 26 cycles from the wake write to the insert.

2 Results
=========

The same bench file was built on the RTL of release 1.2 (commit 860882a) and
of release 1.3, with the figures below.

==========================================  ===============  ===============
Figure                                      Release 1.2      Release 1.3
==========================================  ===============  ===============
Returns to the stream queue, 24,000 cycles  8,681            8,723
Other wakes of bank 9 during the stream     187              1,274
First other wake after the stream's wake    12,067 cycles    120 cycles
Latest wake after its target                8,617 slots      4,024 slots
Queues reported past the bound              255              0
Verdict                                     BENCH FAIL       BENCH PASS
==========================================  ===============  ===============

In release 1.2 no other wake came while the returns were 4 cycles apart.
The first came when they went to 2 cycles, and by then 255 queues were
more than 8,217 slots past their targets::

  ERROR at 14450.7 ns, cycle 12288: internal: queue 24 parked at slot 1346 for target 2438 is not woken at slot 10969, 8531 slots after its target, bound 8217

A stream at 2 cycles from the wake does not show the old fault. The bank is
then busy in every cycle, the intake reads wait behind the sweep's cycles
and go out back to back, and the writes of the woken word come up to 6
cycles apart, which closed the old window. Both releases passed that
version of the run (254 other wakes, the first 231 cycles after the wake,
the latest 4,012 and 3,276 slots after its target).

3 Open points
=============

The 255 other queues come due within about 1,500 slots, so a pass writes
far more than the 39 wakes for which section 6.7 gives 8,191 slots at
SLOT_CYCLES 1. The run holds the design to the bound beyond what the table
promises. Release 1.3 meets it with 4,024 slots. The second stepping's
internal bench gave the same figures.
