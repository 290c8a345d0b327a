.. ============================================================================
.. design_review.rst : findings of the plan reviews and what covers them
.. ============================================================================

============================
Manihiki-CCU design review
============================

1 Findings
==========

The plan was reviewed before design work by readers who had no part in it.
Each finding below gives the failing case, its severity, the fix or the reason
for none, and the test or run that covers it. Runs of the top-level testbench
are named by their +test plusarg (tb/ccu_tb.sv). Internal checks run in
tests/ccu_internal_tb.sv, which wraps the same bench.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lanes pick one op each and banks settle conflicts a cycle later, so a
       lane that loses wastes its cycle: 1.88 returns and 1.55 releases per
       cycle against 1.8.
     - High
     - One allocator grants all requestors against all 16 banks in one cycle.
     - workload (FIGURE returns_per_cycle, requests_per_cycle)
   * - R2
     - Two queues of one slot with equal intervals are reinserted together,
       both take entry 3, and one is lost.
     - High
     - Lane 1 searches from the slot after lane 0's target, one write per
       macro per cycle, and two inserts into one slot share one masked write.
     - wheel; internal wheel-entry check
   * - R3
     - An insert lands in a slot whose prefetch is in the same cycle, so the
       entry is counted but never read.
     - High
     - A slot is not insertable from the start of its prefetch.
     - wheel (SLOT_CYCLES 1, 2 and 3); internal wheel-entry check
   * - R4
     - A wheel write and a return write meet on one bank in one cycle.
     - High
     - A grant needs both its read and its write cycle free.
     - internal bank-access check under every run
   * - R5
     - Two returns of one queue granted two cycles apart lose a sample when
       only the previous cycle is forwarded.
     - Medium
     - The younger takes the newest unwritten result of either intake lane.
     - average (hot queue, both lanes, gaps 1 to 6)
   * - R6
     - Enqueue events and config responses push the last request of a slot
       past 7 cycles.
     - Medium
     - Events use the intake lanes, entries are prefetched, responses take
       only idle lanes.
     - internal request-latency check; config (read burst with full slots)
   * - R7
     - With every queue active and every delay above target the block still
       issues 2 requests per cycle.
     - High
     - Visits issue only when eligible, and intervals reach 4,095 slots
       (by hops at first, now by parking, as in S4).
     - ratelaw
   * - R8
     - A leaving release and a mark-active event on one queue strand it as
       scheduled but in no slot.
     - High
     - Ops of one queue from different requestor kinds are serialized.
     - ratelaw (mark-active at offsets 0 to 12); internal wheel-entry check
   * - R9
     - Returns at full rate into one bank stop every release.
     - High
     - A release not granted within 16 cycles is deferred, and the slot
       counter stops 64 slots ahead of the pointer.
     - incast
   * - R10
     - A return that meets a parity error clears scheduled of a queue in the
       wheel, and a later mark-active inserts it twice.
     - High
     - Active and scheduled in three copies, taken by majority vote.
     - internal parity run (bit flips in the bank model)
   * - R11
     - With a 16-bit integer average and w = 10 the average freezes.
     - High
     - 12.4 fixed point, w from 0 to 8.
     - average (extreme weights); model tests
   * - R12
     - The late change would need lateness before the grant.
     - Medium
     - Every wheel op carries its lateness into the allocator and the request.
     - incast (lateness field of requests)
   * - R13
     - A stall on the request port drops requests already granted.
     - Medium
     - Request FIFO entries are reserved at dispatch.
     - stalls
   * - R14
     - A time-sync reset flips many Gray bits at once.
     - Low
     - ts_running rises two ts_clk cycles after the first capture.
     - resets (time-sync reset in mid-traffic and at every crossing phase)
   * - R15
     - Static drop over the bank array exceeds 2% with 40 um feeds.
     - High
     - Feed points on a 30 um pitch, M8 and M9 mesh, and bump sites in a
       checkerboard on that grid, so that every column and row of the mesh
       has both rails fed (run G1).
     - ir check of sign-off: 3.99% on VDD in run s01; 1.05% on VDD and
       1.16% on VSS since run G1, and in the release run S7
   * - R16
     - The wheel is undercounted, so the sizing rule picks one lane.
     - High
     - RELEASE_LANES is 2 or 3, and the planned size follows the count.
     - cell count tables in the implementation specification
   * - R17
     - Dependent insert searches take about 1,410 ps.
     - Medium
     - Independent, pipelined searches.
     - placed timing at SS
   * - R18
     - Wheel write-back with D = 7 leaves no transport cycle.
     - Low
     - D = 8 for wheel ops.
     - placed timing at SS

2 Second review
===============

A second reading of the plan found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A queue served slower than its interval wraps NE into the future and
       stops issuing.
     - High
     - NE is clamped to no earlier than 1,024 slots behind N.
     - fullwheel; model test of 4,096 queues at 8 slots
   * - S2
     - An insert finds no usable entry when the only hole is in a slot being
       prefetched, and its queue is lost.
     - High
     - Slots being prefetched are not insertable, and a failed insert is
       retried until it finds an entry.
     - fullwheel; internal wheel-entry check
   * - S3
     - No fixed shift gives an additive rate rise over the whole interval
       range.
     - Medium
     - 40-bit products, dithered rounding and a step limit of half the
       interval.
     - ratelaw; model tests of mean steps
   * - S4
     - With every queue scheduled, a fast queue among slow hopping ones gets
       one visit per wheel turn.
     - Medium
     - A queue whose target lies more than 1,023 slots ahead is parked off
       the wheel instead of hopping, and a sweep of the state banks wakes it
       once its target is within 512 slots. The parking change was reviewed
       again (section 3).
     - fastqueue; parking; model tests of case 4, parking and wakes
   * - S5
     - In a full wheel both lanes' inserts meet in one slot and one retries
       every cycle, halving throughput.
     - High
     - Two inserts into one slot share one masked write.
     - fullwheel

3 Review of the parking change
==============================

The parking change of S4 was reviewed on its own, by hand and with a
slot-level model. The cases found, and the single-copy parked bit, are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S6
     - Parking every target beyond 512 slots makes each wake a whole
       wheel-lane op. 2,048 queues at 569 slots fall from 1.80 to 1.60
       requests per cycle, and 4,096 at 1,138 slots from 1.80 to 1.50.
     - High
     - Park only targets beyond 1,023 slots, where the base revision hopped,
       so that each wake replaces a hop. The wake window stays 512 slots.
     - parking (intervals of 600 to 4,096 slots, 1,023 to 1,025 included,
       each on time); model test_park_threshold and
       test_visit_parks_a_far_queue; internal runs of intervals, which
       measure the workload at 569 and 1,138 slots. The 1,138-slot case is
       open: it gives 1.167 requests per cycle (run
       test=intervals,queues=4096), since every visit parks its queue and
       wakes are offered at most one every two cycles.
   * - S7
     - Wakes start only in a lane with no release offered. Under the
       workload's load a 1,250-slot queue never wakes (0 requests against
       20 in 50,000 cycles).
     - High
     - An offer not taken within 16 cycles is urgent, and the lanes take no
       release until one has a free place for it. In the window a wake is
       offered to the allocator like a release.
     - workload (eight parked queues at 1,250 slots beside the uniform
       traffic)
   * - S8
     - A bank busy in every cycle is never peeked, so in an incast its
       parked queues stay silent, and in the second stepping they lose to
       the late releases that beat returns.
     - Medium
     - A bank with an access in 16 cycles in a row gets a cycle for its
       peek, booked like a write, and a wake ranks among wheel ops by the
       lateness of its target.
     - parking (four bursts into one bank force late wakes, each checked
       against its reported lateness); incast (eight parked queues of one
       bank under returns at full rate from before their wake window to a
       sweep pass past their targets, in both steppings, woken after the
       incast in the base and within it in the second stepping)
   * - S9
     - A wake without a bank deferred like a release, or granted while a
       visit of its queue is unwritten, gives the queue two wheel entries.
     - Medium
     - A wake is dropped after 16 cycles without a bank, never deferred.
       Every visit and every inserting mark-active writes P, and a wake is
       held against every unwritten op of its queue.
     - internal wheel-entry check under parking (seeds 19 and 21)
   * - S10
     - Without hops AIMD runs once per interval, so a queue at IMAX
       recovers more slowly: its tenth request comes at slot 10,327
       against 7,055.
     - Low
     - None. It is the intended rate law: one step per visit, stated in
       the specification.
     - ratelaw; model test_aimd_once_per_visit_without_hops
   * - S11
     - The sweep reads every idle bank in every cycle, 16 macro reads per
       cycle in an idle block with nothing parked.
     - Low
     - A parked flag per bank, set by a write with P set and cleared by a
       pass that finds no parked word, stops the bank's peeks.
     - parking (a burst into a bank takes the same 377 cycles before any
       queue of that bank parked and after its parked queue has left); the
       power check of sign-off on the workload
   * - S12
     - P has one copy, so a flip of P loses a parked queue or doubles a
       queue in the wheel.
     - Medium
     - Any read with bad parity other than a visit writes the record back
       parked with its target 1,536 slots ahead and inserts nothing, and a
       peek raises every word with bad parity.
     - internal parity and parked_bit runs; model test_d7_single_flip_of_p_never_loses_or_doubles
   * - S13
     - Wakes could fill a lane's window, which then holds releases; with
       parking a request left 10 cycles after its slot came due.
     - Medium
     - A window holds one wake at most.
     - internal release-latency check in the parking runs (seeds 19 and 21)

4 Review of the late change
===========================

The second stepping's rule was reviewed before it was built into the layout,
against the requirements and the plan, by hand and with a cycle-level model
of the allocator that keeps every window full and leaves out holds, peeks
and slot timing. The findings below refer to the rule of the draft, which
closed a bank only when the lane was granted nothing. Runs named here belong
to the second stepping's bench (eco/late_slots.patch).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A late release loses whenever its lane has other work: intake keeps
       its bank busy, the lane is granted a younger entry elsewhere, no bank
       is closed, and the release is deferred as in the base. In the model
       two thirds of the late releases to a busy bank were still deferred.
     - High
     - The pick is the lane's oldest asking entry, and its bank is closed
       whenever it is more than LATE_SLOTS late, whatever the lane is
       granted. The lane's grant settles too late in the cycle to be
       consulted, so a pick that was granted also closes its bank for one
       cycle.
     - late (LATE_SLOTS 0: no deferral, 124 requests of the busy bank
       against 1 at LATE_SLOTS 15); internal late run, which checks every
       closing
   * - L2
     - With a low LATE_SLOTS and many fast queues in one bank, the bank is
       closed in every cycle, its returns never get a grant, the credit link
       stops, and a config write can no longer reach LATE_SLOTS.
     - High
     - No bank is closed in the first cycle after the core reset and in
       every fourth cycle after it, so intake operations keep one cycle in
       four on every bank. A guard that only forbade two closed cycles in a
       row locked into step with the intake writes in simulation, and the
       late releases lost again.
     - late (the late run's cases at LATE_SLOTS 0 to 2). The case with
       returns for the closed bank on both lanes failed in release 1.0 (see
       T8) and is closed in release 1.1 by the rule of section 6 (rows U1
       and U2).
   * - L3
     - Software written for the base writes RATE_CTRL[15:12] as zero, which
       sets LATE_SLOTS to its most aggressive value.
     - Medium
     - None in the design: the plan fixes the reset value 15. The
       specification (section 10) tells software to read RATE_CTRL and write
       the field back.
     - late (register reset value and read back)
   * - L4
     - The draft did not say whether wakes close banks, what "asks" means,
       or when a write of LATE_SLOTS applies.
     - Low
     - Section 10 of the specification states all three.
     - late; internal late run
   * - L5
     - The change takes 271 cells and 24 registers against the plan's
       estimate of about 80 gates and four flops, which leaves little of the
       300-cell budget. Release 1.1's change takes 269 cells and 26
       registers.
     - Low
     - None. The registered pick needs the bank and flag registers, and the
       bank registers are duplicated for timing (implementation specification, section 9.1).
     - sign-off goal cells_added of the second stepping
   * - L6
     - In the base, with both intake lanes full of returns for one saturated
       bank, lane 0 always takes the bank and lane 1 can wait without limit.
       In the incast run lane 1 waited up to 367 cycles and took 1,018 of
       the bank's 5,350 grants.
     - Medium
     - A register bit per bank gives lane 1 its turn on a bank that lane 0
       took from it (section 5). This is an RTL change after the freeze,
       listed in the implementation specification, section 5.1.
     - sharing (lane 1 takes 40% to 60% of a saturated bank's grants and
       waits at most 32 cycles for a credit; on the base RTL it took none
       of them and waited 2,194 cycles)

5 Review of the lane 1 turn
===========================

The fix of L6 was reviewed against the specification and the change alone,
before the layout that is signed off was built. The review drove the
allocator directly from a unit bench in five scenarios, ran the top-level and
internal benches, 40 random seeds of 20,000 cycles with a monitor of the
bound, and a synthesis of the allocator alone. The findings are listed below
with their fixes. Row T8 was found later, by the equivalence check of the
second stepping in run S6.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - During lane 1's turn a wheel op took the bank while lane 0 held an
       eligible return for it, so a release beat a return in the base, which
       the requirements forbid.
     - Medium
     - A wheel op is kept off a bank that lane 0 leaves to lane 1 while lane
       0 holds an eligible op for it; the bank may then stay idle for a
       cycle.
     - Unit scenario 4 of the review, which is not kept in the benches
   * - T2
     - A lane 1 op that became held by a wheel op of its queue kept the turn,
       so lane 0 was kept off an open bank for up to 12 cycles.
     - Medium
     - The turn ends when lane 1 holds no eligible op for the bank; held ops
       no longer count.
     - Unit scenario 3 of the review, which is not kept in the benches
   * - T3
     - The bound of section 9 said lane 0 takes a bank at most once while an
       op of lane 1 waits, which older ops of lane 1 break in the L6 case
       itself.
     - Medium
     - Section 9 states the bank-level rule that the RTL keeps and the bound
       for an op that stays the oldest eligible one of its lane.
     - sharing (lane 1's longest wait, share of the bank)
   * - T4
     - "Eligible" and the window of the 40% to 60% share were not defined.
     - Low
     - Section 7 defines an eligible intake op, and section 9 gives the share
       for both lanes offering one bank only.
     - Specification
   * - T5
     - The plan and row L6 still described the first version of the change.
     - Low
     - Both updated.
     - Documents
   * - T6
     - No run failed on the base: the incast run passes with or without the
       change.
     - Low
     - The sharing run asserts the share and the wait and fails on the base.
     - sharing
   * - T7
     - The model said the lane order never changes a value, but a
       mark-active event takes NE from the time, and register writes apply
       from the compute stage.
     - Low
     - The model's docstring says that only values taken from the time or
       from registers written meanwhile can change.
     - Model docstring
   * - T8
     - In the second stepping the change's layout withholds the intake
       requests of a closed bank from the whole allocator, and the turn
       reads the same requests, so closing a bank ends lane 1's turn. The
       patch's RTL kept the turn, and equivalence failed on all 16 turn
       registers in run S6.
     - Medium
     - The patch's RTL now ends the turn on a closed bank, as the layout
       does, and section 10 of the specification says so. Holding the turns
       while a bank is closed needs about 34 cells against the 28 left of
       the change's 300-cell budget, so lane 1 can still wait without limit
       on a bank that late releases keep closing. Release 1.1 leaves the
       requests alone and marks the bank instead (section 6).
     - Equivalence of the second stepping; in release 1.1 the late run's
       closed-bank cases

6 Review of the marked-bank rule
================================

Release 1.1 replaces the closing of release 1.0 by a mark per bank that acts
on the scoreboard's per-bank terms (specification, section 10). The rule,
its bounds, the patched RTL and the layout script were read against the
specification by a reader who had no part in the change, before the layout
that is signed off was built. The reader checked the findings on the
allocator alone in unit benches and in abstract models of one bank. Rows U1
and U2 state the faults of release 1.0 that the rule mends, and U3 to U15
what the reading found. The hold of the marks that mends U3 was proposed in
the reading and then checked by the reference model's search and the unit
bench; the reader did not read the held version again.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - Release 1.0: closing a bank ended lane 1's turn on it, so lane 0
       took every open cycle (row T8).
     - High
     - The mark makes the bank unable to take intake operations and leaves
       them ready, so the turn lasts across a closing.
     - late, closed-bank cases a and b (credit gap at most 12 cycles on
       each lane); internal late run, turn check
   * - U2
     - Release 1.0: wheel write-backs took the read or write cycle of the
       one open cycle in four, and at SLOT_CYCLES 1 the credit link stopped.
     - High
     - A marked bank takes wheel operations in phases 2 and 3 only, whose
       reads and writes fall in phases 3 and 0.
     - late, case b at SLOT_CYCLES 1 with the LATE_SLOTS write behind the
       returns; internal late run, open-cycle check
   * - U3
     - With marks of one cycle, a wheel operation granted in an unmarked
       cycle of phase 0 or 1 books the read or write cycle of a later open
       cycle. A 16-cycle mix of late and timely wheel operations for one
       bank kept an always-ready return out of it for good in the
       allocator's unit bench (no intake grant in 1,936 cycles at LATE_SLOTS
       0, 964 at 15).
     - High
     - A mark lasts to the end of its group of phases 2, 3, 0 and 1
       (18 cells). In the same bench the return then waits at most 8
       cycles at every offset of the mix, and the model's search finds no
       loop that keeps intake out, with waits of at most 24 and 31 cycles
       (specification, section 10).
     - eco-late-starve (the bench at all 16 offsets; it fails on the RTL
       with marks of one cycle, longest wait 1,988 cycles); model search
   * - U4
     - A late release whose own queue's returns arrive about every 4 cycles
       is held by each of them, so the mark halves the returns' share and
       the release still gets nothing.
     - Medium
     - None in the design: section 7 leaves their order free. Section 10
       states it.
     - Specification only
   * - U5
     - The wait of 11 cycles and the gap of 12 hold for lane 0 only when
       lane 1 holds no older ready operation for another bank, since lane
       1's turn keeps lane 0 off the bank meanwhile (15 cycles in the unit
       bench).
     - Medium
     - Section 10 gives the bounds for both lanes offering the one bank,
       and for lane 1 alone otherwise.
     - late, closed-bank cases (both lanes on one bank); internal per-op
       check
   * - U6
     - The config bound of the draft (91 cycles) was below the derivation's
       own sum, and the credit and config figures counted from different
       cycles.
     - Medium
     - Both bounds are given against the uncontended figures (83 and 88
       cycles more), and section 10 defines the answer as req_valid of the
       response, 7 cycles after the record when uncontended.
     - late, closed-bank cases (uncontended figures measured in each run)
   * - U7
     - The bounds rest on unstated conditions: returns of one queue on both
       lanes, wheel operations in flight for a return's queue, the response
       path being free, null records sharing the credit pulse.
     - Low
     - Section 10 lists the conditions: returns each ready when they enter
       the window, no enqueue events, response FIFO empty, req_ready high,
       one config record in flight.
     - late, closed-bank cases, whose returns meet those conditions
   * - U8
     - "At most one wheel operation in 4 cycles" is an average; a marked
       bank can take wheel operations in phase 2 and phase 3 of one group.
     - Low
     - Section 10 says on average.
     - Model search
   * - U9
     - Phase 0 and the write of LATE_SLOTS are stated in internal terms.
     - Low
     - Section 10 says that the phase is not visible and that the bounds
       hold whatever it is.
     - Specification only
   * - U10
     - Wording: "takes" for the pick, the lateness of wakes, LATE_SLOTS 15
       "exactly as the base" and the common ID.
     - Low
     - Section 10 reworded; it says how software tells the steppings apart.
     - Specification only
   * - U11
     - The review rows of release 1.0 still described the first build.
     - Low
     - Rows L2, L5 and T8 updated.
     - Documents
   * - U12
     - Register outputs that the layout script taps by name are assumed to
       carry their register's true value.
     - Low
     - None. Synthesis keeps every register's polarity, and the sign-off
       equivalence check of the changed layout would fail otherwise.
     - Equivalence of the second stepping
   * - U13
     - The layout's copies of the phase flags had no partner in the RTL, so
       a register-by-register equivalence check fails.
     - Medium
     - The RTL names the flags and their copies (late_intake_shut,
       late_wheel_shut, LATE_HALF), and the script uses the same halves
       (run E18).
     - Equivalence of the second stepping
   * - U14
     - The layout script copies a neighbour's clock net without checking
       that it is an ungated leaf, and its scan splice follows only buffers
       named for hold.
     - Low
     - None; both fail safe or are caught later.
     - Clock checks of the second stepping (every new register on an
       ungated leaf), scan shift of its final netlist
   * - U15
     - The closed-bank case of release 1.0 gave the same figures on every
       seed and asserted limits far above the specification's.
     - Medium
     - The cases assert the specified bounds. The sweep still gives the
       same figures on every seed, since the pattern is fixed once the bank
       is marked, and no peek falls in those banks.
     - late sweep (32 seeds, RTL and both netlists)

7 Review of the wake at the bank
================================

The rule of interface section 6.7 that wakes a parked queue at its own bank
was read before its RTL by a reader who had no part in it and got only the
requirements, the specification and the plan. The reader worked row S6 at
SLOT_CYCLES 2 and 1, a mix of parked and wheel-resident queues, bad parity
on a parked word, a wake meeting a visit, a return or an enqueue event of
its queue at every offset, and a core reset in the middle of a wake. The S6
budget, the compare limits and the enqueue cases held. The findings below
changed the specification, the plan and the reference model before the RTL
was written.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A return reads the parked record before the wake's write, and a
       second return takes its unwritten result after the wake and writes
       6 cycles after it, outside a fixed 5-cycle window, so P is put back
       and the queue is inserted twice.
     - High
     - Every intake write of the woken word in the window clears P and
       opens the window for 5 more cycles. One window per bank, and a wake
       of another word waits for it to close.
     - Model test_forwarded_returns_around_the_wake; internal parked-queue
       check
   * - W2
     - The rewrite of a word with bad parity opened the window, so a return
       that read before it wrote P as 0 into a record with no wheel entry,
       and the queue was lost.
     - High
     - The rewrite of a bad word is not a wake and opens no window.
     - Model test_bad_parity_is_repaired_and_not_inserted
   * - W3
     - A return every 4 cycles into a parked, due queue drops each of its
       candidates, and the counter goes back to it every time, so the rest
       of the bank is never swept.
     - High
     - A requestor write into the candidate's or a captured peek's word
       loads the hold register with the written record instead of dropping
       it. Other wakes of the bank wait only while the window is open.
     - Model test_returns_every_four_cycles
   * - W4
     - With the insert stage full the counter comes round to the
       candidate's own word, and a peek of it issued before the wake's write
       raises it again after, so it is inserted twice.
     - High
     - The sweep's write ends every peek of its word in flight.
     - Model test_the_wake_ends_peeks_of_its_own_word
   * - W5
     - Passed targets counted back to 12,272 slots, but a wake more than
       8,191 slots late gives a visit that is not eligible, which parks the
       queue again in a loop. The SLOT_CYCLES 1 bound was beyond the window.
     - Medium
     - The window stays at 8,191 slots passed, as for a visit. The table
       gives 8,191 slots with the number of wakes per pass that keeps it,
       and the text says what happens beyond.
     - Specification section 6.7; model test_wake_rule
   * - W6
     - The bound assumed a woken queue leaves its insert stage within 26
       cycles. With lane inserts taking every search, one stage can wait
       about 272 cycles.
     - Medium
     - Each offer goes ahead of its own lane's insert after 16 cycles, so
       the wait is at most 144 cycles, and the bound carries it as U.
     - Internal interval runs (longest target to wake)
   * - W7
     - A target 1 to 5 slots ahead, decided at the offer, could find its
       slot prefetched for the next turn at the search and land a whole
       turn late.
     - Medium
     - None needed: the search starts at the first insertable slot for any
       target before it (section 6.5), as for a lane insert. The
       specification now says so.
     - Internal parked-queue check (lateness of every visit)
   * - W8
     - With N taken a cycle late, a target 496 slots ahead may not be
       raised, against the text.
     - Low
     - The text says 495 slots.
     - Model test_wake_rule
   * - W9
     - A write with P set in the last cycles of a pass might not count as
       found.
     - Low
     - None: the write sets the flag in any cycle, ahead of the end of the
       pass.
     - Test parking
   * - W10
     - A core reset in the middle of a wake was not said to clear the
       candidate, insert stage, offers and window.
     - Low
     - The specification says so. Their valid flags are reset, and the
       clock-gated hold register needs none.
     - Test resets
   * - W11
     - Plan section 3.1 listed parts of the first rule, the planned size
       missed the wake select's two 16:1 selects, and the insert budget
       left out retries.
     - Low
     - The plan notes the replaced parts, plans 3,740 cells and counts
       retries.
     - Measured size in the run record

The RTL was then written to the corrected rule, and measurement changed it
in five places that no fresh reader has read. They are listed below with
the runs and tests that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W12
     - Wake offers that waited 16 cycles for a search: with the two searches
       about 95% busy, 32 to 65 queues of the parked workload had no request
       in two intervals.
     - High
     - An offer waits 4 cycles before it goes ahead of its lane's insert
       (1 cycle cut the rate to 1.62).
     - Parking run; interval sweeps (run P1)
   * - W13
     - Lane 1's insert lost a wheel macro to lane 0's and searched again in
       one search of 13, which took the margin of the two searches.
     - High
     - Lane 1's slot search passes over the slots in lane 0's macro of the
       same cycle (section 6.5 of the specification).
     - Wheel and fullwheel runs; interval sweeps (run P1)
   * - W14
     - At SLOT_CYCLES 1 the release pointer, reading one slot a cycle, never
       made up a cycle lost to a full slot, and N stood: 1.57 requests per
       cycle at 2,276 slots.
     - High
     - The pointer reads the next slot of its group in the same cycle once
       the lead counter has reached it, and the lanes take the next slot's
       entries while the head is late and the pointer trails.
     - Interval sweeps at SLOT_CYCLES 1 (run P1), release latency check
   * - W15
     - The wake logic's next-state gates take requestor inputs, stayed out
       of the bank fences, and global routing overflowed the mouth of the
       second bank channel by one track.
     - Medium
     - Each port keeps its own copy of N's group, wake bookkeeping follows a
       cycle after the wake write, and gates that only feed one port join
       its fence (run L2).
     - Route gate of the flow (run L2)
   * - W16
     - Lane 1's pass-over (row W13) took lane 0's pick whether or not lane 0
       had a search in that stage. An idle lane's search registers hold no
       reset value, so lane 1 could pass over a slot for no insert, and in
       the four-state simulation of the second stepping's synthesized
       netlist its pick went unknown and the late run failed on every seed.
     - Medium
     - Only a valid search counts as found, so an idle lane 0 never moves
       lane 1's pick.
     - Late-run sweep on both netlists of the second stepping
       (``make eco-late-sweep-netlists``)

8 Review of the wake window
===========================

Release 1.2's review found that a woken queue whose intake operations come
less than 5 cycles apart held back every other wake of its bank without
limit (row W17). The rule of interface section 6.7 was changed so that the
window lasts 5 cycles and is never extended, and a reader who had no part in
it got only the requirements, the two specifications and the change. The
reader worked the incast of row W17 at SLOT_CYCLES 1, row S6 at SLOT_CYCLES
1 and 2, wakes and intake operations on two banks, bad parity on a parked
word and a core reset during a wake. The window held: no intake write puts
P back on a woken queue, and no wake is held back by another for more than 5
cycles. The reset case held, and nothing couples two banks' windows. The
change's RTL had already been written when the reader read it, and the
findings below changed the specification afterwards.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W17
     - Every intake write of the woken word in the window opened it for 5
       more cycles, and a bank keeps one window, so a woken queue under
       returns less than 5 cycles apart held back every other wake of its
       bank for as long as they lasted (12,067 cycles in run B4 on release
       1.2). At SLOT_CYCLES 1 the other parked queues of the bank passed the
       8,191-slot bound.
     - High
     - An intake operation takes P from its own read, since forwarded
       results carry no P, and writes exactly 5 cycles after it. The window
       covers the 5 cycles after the wake and is never extended.
     - Internal run wake_hold (fails on release 1.2); model
       test_a_stream_into_a_woken_word_holds_back_no_other_wake
   * - W18
     - A bank kept busy in every cycle by returns to one queue gives its
       sweep one cycle in about 18, so a pass that writes all 255 other
       wakes lasts about 9,200 cycles, and at SLOT_CYCLES 1 a target can
       pass by more than 8,191 slots and read as ahead. The table of section
       6.7 only promises 8,191 slots up to 39 wakes a pass.
     - Medium
     - None in this release. The text already gives the premise and what
       happens beyond it. Booking the sweep's cycle after fewer accesses
       would change the second stepping's bounds (implementation
       specification, section 9.3), and moving the split between ahead and
       passed would change the visit's eligibility.
     - Internal run wake_hold wakes 255 queues that come due within about
       1,500 slots, and its latest wake was 4,024 slots late
   * - W19
     - With the lane taking P from its own read, a parked queue whose P has
       flipped (parity bad) could be written back unparked by a second
       return that forwards the first one's result.
     - High
     - None in the RTL: a lane whose own read has bad parity writes the
       record parked whatever it forwards. The specification now says so
       in sections 6.3, 6.7 and 7.
     - Internal run parity_forward flips P or another bit in 32 cases,
       with reads 1 to 4 cycles apart and a peek before, within or after
       the returns, and every queue is parked again and woken in time
   * - W20
     - The implementation specification still described the window that
       every intake write re-opened, one register of N for all sweeps, and
       offers that wait 16 cycles before they go ahead of their lane's
       insert.
     - Medium
     - Section 3.6 gives the 5-cycle window, the per-port copies of N (row
       W15) and the 4-cycle offer wait of row W12.
     - Review of the text
   * - W21
     - The rate table gave one bank's wake path a capacity of one wake in 3
       cycles, but another word's wake waits for the 5-cycle window.
     - Low
     - The table gives one wake in 6 cycles against 0.11 used.
     - Review of the text
   * - W22
     - The wake path table wrote the candidate from cycle 3, where the
       specification says from the second cycle after the compare, and made
       a candidate raised for bad parity wait for the insert stage.
     - Low
     - From cycle 4, and a bad-parity candidate waits for neither the
       insert stage nor a window.
     - Review of the text
   * - W23
     - The pass formula of section 6.7 counted only wakes, not the sweep's
       rewrites of bad words.
     - Low
     - W counts both.
     - Review of the text
   * - W24
     - Run P1's latest wake at SLOT_CYCLES 2 (1,622 slots after its
       target) does not fit the derivation that queues are woken before
       their targets there.
     - Low
     - None. The derivation gives a mean pass, and the latest wakes come
       from passes that drops and booked cycles make longer. The interval
       sweeps of this release measure them again.
     - Interval sweeps (latest wake per case)

9 Defects of release 1.3
========================

Five defects of release 1.3 were found by cases run at the ports and traced
with counters in the RTL. Each case is now a run of the corner bench, which
failed on release 1.3 and passes on release 1.4 (records of runs C1 to R6
and C3 to R7).
The bound of row W18 moved with row D3: the split between ahead and passed
now lies at 4,593 slots ahead in the sweep, and the table of section 6.7
holds at SLOT_CYCLES 1 up to 107 wakes a pass.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - ret_credit, enq_ready and req_valid stayed high after rst_n fell,
       until the next clk edge, and held random values at power-up, so
       the traffic manager could take a transfer in reset.
     - High
     - The three outputs are gated by the synchronized reset, which
       asserts with the pin.
     - Corner run reset_outputs; four-state run with its fault
   * - D2
     - With every queue parked at SLOT_CYCLES 2 and 1.95 requests per cycle
       offered, targets 960 to 1,023 slots after N lay more than a turn
       after the trailing release pointer and came round a turn early. The
       silent visits took the lanes and searches, and the rate fell to 1.3.
     - High
     - A visit parks a target more than 959 slots after N, so every insert
       lies within one turn of the pointer (interface section 6.5).
     - Corner run parked_overload
   * - D3
     - A release deferred for more than 8,192 slots found its NE ahead of N
       under the signed compare, added no token and parked the queue until
       the target came round again, 14,769 cycles at SLOT_CYCLES 2. With NE
       read 2,048 or more slots ahead taken as passed, a deferral of 14,337
       to 16,383 slots still read NE 1 to 2,047 slots ahead, and the queue
       waited up to 3,969 cycles.
     - High
     - A visit takes NE read more than 1,024 slots ahead with P clear, or
       2,048 slots with P set, as passed and clamps it; intake operations,
       and the sweep of a bank whose releases have been deferred for 2,304
       slots, write a drifted NE 5,120 slots behind N, so the lag stays
       where the visit reads it correctly (interface section 6.6). The
       sweep and the wake offer split ahead and passed at the largest
       distance their targets can lie.
     - Testbench wheel run, a flood of bank 5 for 15,800 cycles at
       SLOT_CYCLES 1; corner run deferral_wrap, floods of 4,000 to 16,000
       slots in both steppings and of bank 9; model tests of the wrapped and drifted NE and the wake.
       Open: a bank whose sweep passes last more than 10,146 slots (at
       SLOT_CYCLES 1, more than 67 wakes a pass) can still leave a lag that
       reads up to 1,024 slots ahead
   * - D4
     - Lateness saturates at 15 and lane 0 won every tie, so under overload
       of one bank wheel lane 1 was never granted it and its queues starved.
     - High
     - A lane whose first pick loses a bank is owed it and wins the next
       meeting there (interface sections 7 and 9).
     - Corner run wheel_lane_share in both steppings
   * - D5
     - In the second stepping a marked bank refused wheel operations in
       phases 0 and 1 with no intake operation waiting, and stayed marked
       while its entries stayed late, at a quarter of its wheel rate; with
       uniform traffic LATE_SLOTS 0 to 12 gave 1.69 to 1.75 requests per
       cycle.
     - High
     - A late entry marks its bank only against an intake grant, and a
       mark is held into the next group only by the intake operation of
       phase 0 (interface section 10).
     - Corner runs late_marks and late_uniform; internal bench late runs;
       model search of the bank. Open: where a bank is first marked, writes
       booked before the mark can keep intake out of its first phase 0s, so
       the mark ends and late entries are deferred; the late run's limits
       for release 1.3's rule fail on 15 of 32 seeds (run L1,
       signoff/pending)
