.. ============================================================================
.. release_recovery.rst : runs S12 and R3, release 1.3
.. ============================================================================

=============================================
Runs S12 and R3: release 1.3 against 1.2
=============================================

1 Runs
======

Run S12 built both steppings from synthesis on a clean checkout, at 8
threads, and ran the sign-off of each with ``--record``: the base at commit
26bd818 and the second stepping at commit 395a305, whose changes after
26bd818 lie only in the second stepping's tap finder and layout script and
in the target check. Run R3 is ``make signoff SIGNOFF_FLAGS=--release`` at 8
threads on a clean checkout of the release commit, 1b0d8b0. It rebuilt both
layouts to the same DEF files as S12 (checked by md5), every own check
passed, and the sign-off gave SIGNOFF PASS for both steppings under the
release bars (30 passed each, the record check among them).

Two faults of the flow came out on the way and were fixed before S12 was
complete.

* The first base sign-off failed its equivalence check: 79 registers of
  intake lane 0 had another next state than in the synthesized netlist, and
  the workload failed on the final netlist. Placement repair had put a
  buffer on the last register of chain 8 that fed its functional loads as
  well as scan_out, and the chain order after the tree moved that buffer's
  input to the new last register (commit 1497df1). A comparison of every
  register's next state between the placed netlist and the netlist after
  the tree, by random signatures, found no difference once the tail stayed
  on its own pins.
* On the new base the second stepping's tap finder took the response FIFO's
  read value in the wrong sense and two banks' next-state gates onto the
  gated intake term, and its late sweep on the final netlist and its
  equivalence check failed (commits 4749dc2, 0ec0d71 and 395a305).

The target check's chain trace also stopped at a clock-style inverter that
repair had put on the sweep's high-fanout enable, while the scan shift
simulation passed (commit a75223b).

2 Before and after
==================

The figures below compare release 1.2 (runs S11 and R2, the same layouts)
with the base of run S12. Sign-off figures are the sign-off command's own.
Cell counts and areas come from ``flow/cell_counts.py`` and the outline
script, and hold buffers from ``flow/hold_classes.py``.

==============================================  ==============  ==============
Figure                                          S11, R2         S12
==============================================  ==============  ==============
Cells at the floorplan (um2)                    12,561.6        12,108.0
Starting utilization                            54.85%          53.89%
Cells at synthesis / placed / routed            90,585 /        85,786 /
                                                99,907 /        96,443 /
                                                110,279         100,488
Cell area of the routed layout (um2)            15,522.9        14,654.0
Utilization of the routed layout                61.5%           59.6%
Hold buffers                                    8,974           3,452
  from an input port                            380             295
  on scan links                                 4,902           1,782
  at a register's D                             240             229
  at a macro pin                                3,175           1,120
  ending in logic                               276             26
  that drive another hold buffer                3,139           532
Setup slack at SS, func / shift (ps)            +63.6 /         +42.1 /
                                                +3,040.8        +3,044.0
Hold slack at FF, func and shift (ps)           +12.5           +11.8
Hold slack at SS / TT, func (ps)                +30.6 / +19.4   +29.1 / +18.1
Power at TT, workload (mW)                      161.4           160.6
Static IR drop, worst rail                      1.16%           1.16%
Global-route overflow / router markers / DRC    0 / 0 / 0       0 / 0 / 0
Mutants caught, all / control                   28 / 20         27 / 20
==============================================  ==============  ==============

Setup slack fell by 21.5 ps and stays above +40 ps. The worst path of S12
runs from the wheel's release pointer (u_wheel/pointer[7]) to the enable of
the clock gate of occupancy-map group 27, against S11's worst path from a
wheel lane's stage register into its rate law. The high-effort synthesis of
run A1 builds the adders of the rate law as ripple chains of MAJ cells,
which took the area off those paths and moved the critical path into the
wheel. The worst hold path at FF runs from u_wheel/s2_group[8] to
u_wheel/lead_gap[0] with +11.8 ps. The mutant check catches 27 of 30: mutant
24, the wake window's bad-parity test stuck in bank 4, is new with the window
change, and mutants 23 and 24 are caught only by the internal bench (record
of run M2).

The layout picture of the floorplan (doc/layout.png) was drawn again from
S12's base.

3 Second stepping
=================

``eco/late_slots.patch`` applied to the new sources without a change of
content (its hunks of the internal bench were renumbered). The change
script, run on S12's final base database, added 274 cells and moved,
resized and removed none, within the 300 and 1,000 of the specification.
Its figures are listed below against release 1.2.

==============================================  ==============  ==============
Figure                                          S11, R2         S12
==============================================  ==============  ==============
Cells added / moved by the change               270 / 0         274 / 0
Setup slack at SS / TT / FF, func (ps)          +58.9 / +261.4  +41.4 / +297.1
                                                / +340.2        / +364.9
Hold slack at SS / TT / FF, func (ps)           +31.8 / +19.4   +29.1 / +18.1
                                                / +12.5         / +11.8
Routed cells                                    110,549         100,762
Power at TT, workload (mW)                      161.5           160.7
Static IR drop, worst rail                      1.16%           1.16%
Equivalence with the patched RTL                proved          proved
Frozen layers and clock tree, supply nets       unchanged       unchanged
Late sweeps, 32 seeds on RTL and both           32 / 32         32 / 32
netlists
==============================================  ==============  ==============

The sign-off of the second stepping gave SIGNOFF PASS (29 passed; not
applicable: antenna, rebuilt, levels, faults, record). Its closed-bank
cases gave a credit gap of 8 cycles, a credit wait of 62 and a LATE_SLOTS
write answered in 60, on every seed, and the allocator's unit bench a
longest return wait of 8 cycles.

4 Verdicts of run R3
====================

The lines below are from the log of run R3, base first.

::

  PASS  equiv        6 of 6 items passed, 166 s
  PASS  slack        39 of 39 items passed, 769 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS ccu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  equiv        6 of 6 items passed, 315 s
  PASS  frozen       11 of 11 items passed, 394 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS ccu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  make signoff status 0

The worst setup path of the base at SS ends at a clock gate's enable::

  Startpoint: u_wheel/pointer[7]$_SDFFE_PP0P_
  Endpoint: u_wheel/g_map[27].u_gate.u_icg
            (rising clock gating-check end-point clocked by clk)
                                          0.0421   slack (MET)

and the worst hold path at FF runs inside the wheel::

  Startpoint: u_wheel/s2_group[8]$_DFF_P_
  Endpoint: u_wheel/lead_gap[0]$_SDFF_PP0_
                                          0.0118   slack (MET)

5 Open points
=============

* The starting utilization is 53.89% against 50% (record of runs A1 to
  A3).
* The hold buffers are 3,452, below half of release 1.2's 8,974. Counted by
  top-level names only, as the target of 2,757 (half of 5,514) was, they
  are 2,305. About 1,120 of them pad the macros' pins (record of runs H0 to
  H2).
