.. ============================================================================
.. eco_late_rework.rst : the late rule reworked for release 1.1
.. ============================================================================

=================================================
Runs E16 to E21: marks per bank in the late change
=================================================

1 Cause
=======

Release 1.0 withheld the intake requests of a bank that a late wheel entry
had closed, in three cycles of four. Two faults followed from it, both in
the closed-bank case of review row L2, with LATE_SLOTS 0 and 32 fast queues
in one bank:

* Lane 1's turn reads the same requests, so every closed cycle ended it, and
  lane 0 took every open cycle (row T8). Lane 1 got no credit for 190 cycles
  and more at SLOT_CYCLES 2.
* Nothing kept the wheel out of the cycles that an intake operation of the
  open cycle needs. A wheel operation granted 8 cycles before the open cycle
  writes into its read cycle, and one granted 3 cycles before into its write
  cycle. At SLOT_CYCLES 1 the wheel's write-backs took every open cycle, the
  credit link stopped for more than 2,192 cycles, and a write of LATE_SLOTS
  behind the returns was never answered.

2 Fix
=====

The allocator now registers a mark per bank, decoded from the pick of each
wheel lane, and the mark acts on the scoreboard's per-bank terms in_free and
wh_free rather than on the requests. A marked bank takes intake operations
in phase 0 only and wheel operations in phases 2 and 3 only. The access
distances put an intake operation of phase 0 on the bank's cycles of phases
1 and 2, and a wheel operation of phase 2 or 3 on those of phases 3 and 0,
so the two never meet, and the requests, which the turn reads, are left
alone (interface specification, section 10; implementation specification,
sections 9.1 and 9.3).

The layout change gates each bank's in_free loads with an OA21 of the mark
and the intake flag, and each bank's wh_free loads with an OA21 of the mark
and the wheel flag. Both terms come from registers, so no gate is added on
the intake requests' paths, which the first build had to meet at the last
gate. ``flow/eco_points.py`` finds the loads in the final netlist: for each
bank, the loads of the register of the write INTAKE_D + 1 cycles ahead other
than its scan and shift path, and the wheel-side loads of the AND of the
nearest write and the peek, of which there must be exactly eight.

3 Runs
======

Each run applied ``flow/eco_late.tcl`` to the final database of release 1.0
(build/flow/6_final.def, SHA-256 930eec3c...d513) at 8 threads in about 15
seconds. Slack is the flow's own, at SS and FF on its extraction, which read
15.6 ps below the sign-off command's in run S7.

=====  ========================================================  =====  ========  =======
Run    Change against the run before                             Cells  SS setup  FF hold
=====  ========================================================  =====  ========  =======
E15    Release 1.0's change (run S7)                             272    +37.2     +12.1
E16    Marks per bank, phase decoded once for all 16 banks       243    -47.3     +12.1
E17    Phase flags from registers of their own, two copies each  251    +39.0     +12.1
E18    The flags named in the RTL, each bank's copy fixed        251    +39.0     +12.1
E19    Marks held to the end of their group (design review, U3)  269    +37.7     +12.1
E20    The hold read from the flags in the RTL too               269    +40.5     +12.1
E21    The hold cleared in reset                                 269    +32.4     +12.1
=====  ========================================================  =====  ========  =======

E16's worst paths all started at the phase register and ran through the new
AND of its two bits, which drove 16 gates across the allocator::

   96.9  397.1 v u_bank_alloc/late_phase[0]$_SDFF_PP0_/QN (SDFHx3_ASAP7_75t_SL)
   62.6  459.7 v u_bank_alloc/eco_late_155/Y (AND2x4_ASAP7_75t_L)
   50.3  510.1 v u_bank_alloc/eco_late_393/Y (OA21x2_ASAP7_75t_L)
   36.0  546.0 v u_bank_alloc/_11234_/Y (AND3x2_ASAP7_75t_SL)

In the base, the register of the write INTAKE_D + 1 cycles ahead reaches
those in_free gates about 130 ps earlier, and paths from it had 100 to 120
ps of slack. E17 gives each flag a register of its own, whose inverted
output is the flag that the OA21 needs, and two copies of each for the two
halves of the banks, which lie 27 um apart at most. The flags then start
from a clock edge like the scoreboard registers, and the in_free paths lose
only the OA21.

The sign-off command's equivalence check of E17 found 1,205 register next
states differing from the resynthesized RTL, and two registers of the
layout, the copies of the intake flag, without a partner. The RTL had
decoded the phase, so it held no such registers. E18 names the flags in the
RTL (late_intake_shut and late_wheel_shut, two copies each), with the copy
of each bank fixed by LATE_HALF, and the layout script takes the same
halves. Equivalence and the frozen checks then passed (run directory
eco_try2, 126 s and 195 s), and so did the sign-off command's slack and
electrical checks on E18 (run directory eco_partial).

The reading of the change before its sign-off build (design review,
section 6) found that marks of one cycle could still shut intake out of a
bank for good under a mix of late and timely wheel operations: in the
allocator's unit bench an always-ready return got no grant in 1,936 cycles.
E19 holds each mark to the end of its group of phases 2, 3, 0 and 1, with a
NOR2 per bank that feeds the mark's decode gate, now an AO221, and a gate
per half of the banks that drops the hold after phase 1. Its equivalence
check found the 16 marks differing from the RTL, which read the phase
count, while the layout read the phase flags. E20 writes the RTL's hold
from the flags as well, and the check still found the 16 marks differing:
the layout's hold was not cleared by the core reset, which the RTL's
synchronous reset clears. E21 takes the reset into the gate that drops the
hold, and equivalence and the frozen checks passed (run directory
eco_try5, 129 s and 212 s). E21's worst path starts at a copy of the intake
flag, which drives 10 loads, and runs through an in_free gate of bank 10::

   90.8  396.8 v u_bank_alloc/late_intake_shut[0]$_SDFF_PP0_/QN (SDFHx3_ASAP7_75t_SL)
   44.5  441.3 v u_bank_alloc/eco_late_433/Y (OA21x2_ASAP7_75t_SL)
   35.5  476.9 v u_bank_alloc/_11234_/Y (AND3x2_ASAP7_75t_SL)

The unit bench of the review is kept as ``tests/late_starve_tb.sv`` in the
second stepping's sources (``make eco-late-starve``). It drives the
allocator alone with the mix at all 16 offsets against the phase and
requires the return to be granted within 24 cycles, the specification's
bound for one lane with marks in any pattern. On E21's RTL the longest wait
is 8 cycles. On a copy of the RTL with marks of one cycle it fails, with a
wait of 1,988 cycles at 4 of the 16 offsets.

The change's cells, counted on E21's final netlist, are in the
implementation specification, section 9.1. It adds 269 cells and 26
registers, moves or resizes none, and leaves 31 of the 300-cell budget.

4 Tests of the rule
===================

The late run of the second stepping's testbench now holds both closed-bank
cases of review row L2, with returns for the bank on both lanes and the bank
marked by 32 fast queues at LATE_SLOTS 0: case a at SLOT_CYCLES 2 in bank 12
and case b at SLOT_CYCLES 1 in bank 3, each with the write of LATE_SLOTS
back to 15 sent behind the returns and read back on the other lane. The run
measures the uncontended credit and config latencies first (2 and 7 cycles
from the bench's send) and asserts the bounds of section 10 against them.
It also sends returns to each of the 16 banks in turn at LATE_SLOTS 0 with
no wheel operation, where no bank may be marked, and requires the base's
rate; a copy of the RTL with bank 5 closed in phases 1 to 3 gave 0.25
credits per cycle there against a floor of 0.42.

``make eco-checks`` sweeps the late run over seeds 1 to 32 on the RTL in the
internal bench, which also checks the rule cycle by cycle, and in the
testbench on the synthesized and the final netlist. The worst figures of
every sweep of the release run S9 are listed below against their bounds.

====================================  ==========  ==========  ==========  =========
Figure                                RTL         Synthesis   Final       Bound
====================================  ==========  ==========  ==========  =========
Longest gap between credits           8           8           8           12
Longest credit wait                   62          62          62          85
LATE_SLOTS write answered after       60          60          60          95
Credits per cycle, each lane          0.125       0.125       0.125       0.083 min
Fast queues' requests per cycle       0.25        0.25        0.25        0.20 min
Wait of an oldest ready operation     7           not seen    not seen    11
CNT_DEFER, bank 9 at LATE_SLOTS 2     3           2           2           5
CNT_DEFER, bank 6 at LATE_SLOTS 2     0           0           0           7
Seeds passed                          32 of 32    32 of 32    32 of 32
====================================  ==========  ==========  ==========  =========

Once the bank is marked the two cases settle into one pattern, intake in
every phase-0 cycle and the lanes in turn, so every seed gives the same
figures, and no peek of the sweep falls in those banks (design review,
U15). The model's search covers the peeks.

The CNT_DEFER check of the late run failed in 14 of seeds 1 to 96 on release
1.0's RTL and in seeds 44 and 77 on the new one, always in the case with one
closing lane, where it required no deferral at all. A trace of both seeds
showed the cause: a return for the waiting release's own queue was granted
in an open cycle, and the release, held until that return was written, used
up its 16 cycles. Section 7 leaves the order of an intake and a wheel
operation of one queue free, and no rule says that one closing lane never
defers, so the check asked for more than the specification states. It now
allows the deferrals that such holds give: the returns choose one of the
bank's 256 queues at random, at most two open cycles fall in a release's
last asking cycles, so such deferrals average at most the expected visits
times 2 / 256, and the limit is the count that a Poisson count of that mean
exceeds in fewer than one run in 1,000 (5 for bank 9 and 7 for bank 6). All
96 seeds then pass, with at most 2 deferrals.

The sign-off mutants of the second stepping on E18's RTL left survivors 5,
10 and 22; mutant 2, a bank bit of the change's own pick, which release 1.0
left uncaught, is caught by the closed-bank cases. On E21's RTL (run S8)
the survivors are 5, 10, 22 and 24 (26 of 30). Mutant 24 inverts the held
mark of bank 1, which then marks itself in phases 3 and 1 with no late
entry. That leaves intake's rate unchanged, since intake then takes phases
0 and 2, and costs the wheel its grants of phase 1 on that bank. A check of
the fast queues' request rate of each bank with no returns caught it (0.375
requests per cycle against a floor of 0.42), but a correct bank gave 0.420
in one bank, and the floor could not be derived: the model gives at least
91 wheel grants in any 200 cycles, and requests fall below that for reasons
that the bounds do not cover. The check was therefore not kept, and mutant
24 survives; the internal bench's mark check fails on it. In release 1.2
the late run's comparison of every bank with bank 0 catches it (mutant 27
of run S11, runs/parked_wake_rework.rst, section 8).

5 Sign-off
==========

Run S8 was ``signoff run signoff/ccu_eco.toml --record`` at 8 threads on
commit 17e7f5f, with the base layout of release 1.0 and E21 made from it by
``make eco``. It passed every check (29 passed; not applicable: antenna,
rebuilt, levels, faults, and record, which wrote the 17 figures of the
second stepping into runs/signoff.csv) and took 34 minutes. The figures that
changed against run S6 are listed below.

===============================  ==========  ==========
Figure                           S6          S8
===============================  ==========  ==========
Setup slack at SS (ns)           0.0528      0.0471
Hold slack at FF (ns)            0.0122      0.0122
Cell area (um2)                  13,429.6    13,422.2
Power at TT (mW)                 158.85      158.82
Cells at synthesis               80,305      80,038
Timed endpoints                  60,509      60,517
Parked queues, latest visit      526         371
(slots after target)
===============================  ==========  ==========

The worst setup path at SS starts at a copy of the intake flag and ends in
a wheel lane, through bank 10's in_free gate::

  Startpoint: u_bank_alloc/late_intake_shut[0]$_SDFF_PP0_
  Endpoint:   g_wheel_lane[0].u_lane/spare_valid$_SDFF_PP0_
    0.0893  0.3950 v u_bank_alloc/late_intake_shut[0]$_SDFF_PP0_/QN (SDFHx3_ASAP7_75t_SL)
    0.0434  0.4384 v u_bank_alloc/eco_late_433/Y (OA21x2_ASAP7_75t_SL)
    0.0347  0.4731 v u_bank_alloc/_11234_/Y (AND3x2_ASAP7_75t_SL)
    ...
    0.0532  1.3492 ^ g_wheel_lane[0].u_lane/_11663_/Y (AND5x1_ASAP7_75t_L)
                    0.0471   slack (MET)

The worst hold path at FF is the base's, a scan link into the wheel lane::

  Startpoint: u_bank_alloc/wh_flight_queue[1]$_DFF_P_
  Endpoint:   g_wheel_lane[0].u_lane/queue[15]$_DFFE_PP_ (SI)
                    0.0122   slack (MET)

The change's cells by part, before and after, are listed below (release
1.0 from run S7's final netlist, release 1.1 from E21's).

==================================  ===========  ===========
Part                                Release 1.0  Release 1.1
==================================  ===========  ===========
LATE_SLOTS and its read back        36           36
Lateness compare and taps           52           52
Oldest asking entry and bank        38           62
Phase                               6            11
Late valid and bank registers       20           none
Marks                               none         50
Closed bank against intake          96           none
Scoreboard terms                    none         32
Scan path                           24           26
Total                               272          269
==================================  ===========  ===========

The two internal-bench rows of the closed-bank case,
``internal/test=late,seed=23,closed_bank`` and
``internal/test=late,seed=6,closed_bank,closed_slot_cycles=1``, were removed
from signoff/pending: the cases now run in the late run itself and pass.

Run S9, release 1.1, was ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of commit 47e1494 at 8 threads, and took 74 minutes. Both
steppings passed under the release bars::

  SIGNOFF PASS ccu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS ccu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed, with the one listed miss of review row S6. The base
was rebuilt to the same final DEF as release 1.0 (SHA-256
930eec3ca22312be4b5e91d8a7eb4c4bc9ed70a24d38d4aff85d49ceeef3d513, also the
file of run S7). The base GDS differs from run S7's as a file, since it
carries the date it was written, and ``flow/gds_same.py`` found the same
layout (208 cells); against the second stepping's GDS it reports a
difference, as it must. The base views other than the GDS (netlists,
SPEF, Liberty, LEF, SDC), and the second stepping's LEF and SDC files, are
byte for byte those of run S7. The second stepping's figures
equal run S8's (setup +47.1 ps at SS, hold +12.2 ps at FF, 269 cells added,
none moved), and its mutants left survivors 5, 10, 22 and 24 (26 of 30, 20
of 20 control). Mutant 2, bit 3 of the bank in wheel lane 0's window place 3
held at 1 in the change's pick, was caught by the late run.
