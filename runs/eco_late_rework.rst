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
