.. ============================================================================
.. signoff_third.rst : make signoff from a clean checkout, first pass
.. ============================================================================

========================================================
Run S4: make signoff from a clean checkout, SIGNOFF PASS
========================================================

``make signoff`` ran on a clean checkout of commit 81c0f6a, with its build
folder on a fresh link, from 10:05 to 11:29. It rebuilt the layout from
synthesis at 8 threads, ran the project's own checks and the hand-off views,
and then the whole sign-off command with -j 8. The target ended with exit
status 0. The command's last lines read::

  PASS  mutants      2 of 2 items passed, 3205 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ccu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The layout is the one of run S2, as the flow repeats exactly at a fixed
thread count, and the record check found every main figure within 2% of
runs/signoff.csv, which run S2 wrote. Selected figures of the report are
listed below.

==============================  =============================================
Item                            Result
==============================  =============================================
slack, func                     setup +59.0 ps at SS, hold +12.3 ps at FF
ir                              VSS 1.16% (8.10 mV), the worse rail
power                           158.1 mW at TT on the workload run
mutants                         26 of 30 (86.7%), control 20 of 20
coverage                        99.7% of lines, 99.5% of branches
placement                       die 279.99 x 176.58 um, core 275.67 x
                                172.26 um
==============================  =============================================

The own checks all passed: the final-layout targets, the four-state run, the
internal bench (10 of 10), the scan shift through 16 chains, the route gate
(0 overflowing edges, SS setup +39.8 ps and FF hold +10.0 ps at global
route), and every fault case, the equivalence fault case included (the
checker answered not equivalent on the changed netlist). The hand-off views
were written.

The surviving mutants are the four of run S2, mutant 7
among them, for which no test has been written. The run covers the base
stepping only. The late change was not part of this commit.
