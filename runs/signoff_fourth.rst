.. ============================================================================
.. signoff_fourth.rst : make signoff of both steppings from a clean checkout
.. ============================================================================

==========================================================================
Run S5: make signoff of both steppings from a clean checkout, SIGNOFF PASS
==========================================================================

``make signoff`` ran on a clean checkout of commit f2fb1bd, with its build
folder on a fresh link, from 18:19 to 20:33. It rebuilt the base layout from
synthesis at 8 threads, ran the project's own checks, the hand-off views and
the whole sign-off of the base, then made the late change on that layout
(run E14), ran the second stepping's own checks and
views and its whole sign-off. The target ended with exit status 0. The last
lines of the two sign-off runs read::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ccu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ccu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base layout is the one of runs S2 and S4 (the same figures to the last
digit), and its record check compared with S2's figures in runs/signoff.csv.
The second stepping's record check compared with the figures of the whole
run on E13, which E14 differs from by four buffers.
Selected figures of both reports are listed below.

==============================  ===========================  ===========================
Item                            Base (ccu)                   Second stepping (ccu_eco)
==============================  ===========================  ===========================
slack, func SS                  setup +59.0, hold +31.7 ps   setup +25.6, hold +31.6 ps
slack, func TT                  setup +278.9, hold +20.5 ps  setup +278.6, hold +19.4 ps
slack, func FF                  setup +353.6, hold +12.3 ps  setup +353.6, hold +11.7 ps
slack, shift SS                 setup +3,037, hold +31.7 ps  setup +3,037, hold +31.6 ps
ir, VDD / VSS                   1.05% / 1.16%                1.05% / 1.16%
power, TT, workload run         158.1 mW                     158.2 mW
clock slew, port skew           30.2 ps, 7.2 ps              44.0 ps, 6.8 ps
mutants, all / control          26 of 30 / 20 of 20          26 of 30 / 20 of 20
coverage, lines / branches      99.7% / 99.5%                99.7% / 99.5%
placed cells, utilization       92,018, 56.8%                92,289, 56.9%
router and DRC violations       0 / 0                        0 / 0
frozen                          not applicable               0 ports, pins, outline,
                                                             placement or clock tree
                                                             changes beyond the 24 new
                                                             registers
cells added / moved / resized   not applicable               271 / 0 / 0, 636 nets
                                                             rerouted
==============================  ===========================  ===========================

The own checks all passed for both steppings: the final-layout targets, the
four-state run, the internal bench (10 runs for the base, 11 for the second
stepping, its late run among them), the scan shift through 16 chains, the
clock checks at SS, TT and FF, and for the base also the route gate and
every fault case. The hand-off views of both were written.

The four surviving mutants of each stepping are the base's (mutants 4, 7,
10 and 22 of run S2, numbered 5, 7, 10 and 22 in the
second stepping's sample). Mutant 7 still has no test.
