.. ============================================================================
.. r02_throughput.rst : workload throughput and release latency
.. ============================================================================

==========================================
Run r02: throughput under uniform traffic
==========================================

The first complete RTL missed both throughput figures of the workload run and
let some releases reach the port 8 or 9 cycles after their slot came due::

  FIGURE returns_per_cycle 1.790
  FIGURE requests_per_cycle 1.730
  internal: queue 3997: request valid on lane 0 8 cycles after slot 1445
            came due, released to the lane 0 cycles before

Counters added to a scratch copy of the bench showed four causes. A full
window refilled the place freed by a grant only in the next cycle, so intake
windows held three candidates in 3,743 of 3,900 cycles and wheel windows
averaged 3.06 and 2.70. A wheel lane that lost a bank clash had no second
choice (lane 1 lost 0.092 grants per cycle, most entries tied at lateness 15).
The wheel offered each lane a fixed head position, so the odd entry of a slot
always went to lane 0 while lane 1 idled. On-time releases then queued behind
older ones on one lane, which gave the 8 and 9 cycle cases. Enqueue events
take one issue cycle of lane 0 in nine, as specified, which caps returns at
1.889 per cycle.

The fix (commit a241297) refills a window in the grant cycle, adds a spare
entry behind each wheel window, lets the clash loser take its oldest entry in
a free bank, and has the wheel hand entries to the least loaded lane, at most
two per lane while the head slot is on time.

=====================================  ==========  ==========
Figure                                 Before      After
=====================================  ==========  ==========
Returns per cycle (workload)           1.790       1.846
Requests per cycle (workload)          1.730       1.838
Worst uncontended release latency      9 cycles    7 cycles
Longest logic path, allocator          44 levels   42 levels
=====================================  ==========  ==========

The figures were also 1.840 to 1.848 over seeds 1 to 3. The new cross-unit
paths (intake grant to op_ready, head lateness to the macro read enable) had
not been timed in a placed layout when this record was written. The insert
search now limits requests: about 5.8% of searches per lane find their group
full and retry, which caps lane inserts near 0.94 per cycle.
