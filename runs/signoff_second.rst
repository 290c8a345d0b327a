.. ============================================================================
.. signoff_second.rst : make signoff from a clean checkout
.. ============================================================================

==========================================
Run S2: make signoff from a clean checkout
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
eeda6d7. It rebuilt the layout from synthesis at 8 threads (the same layout
as run F1, plus the scan enable repair of commit 71507b8), ran the project's
own checks and the hand-off views, and then the whole sign-off command with
-j 8, which wrote runs/signoff.csv. The command's summary read::

  FAIL  mutants      2 of 3 items passed, 2646 s
          fail pending/*: nothing fails under the pending row ccu:mutants: remove the row
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL ccu (not signed off): 28 passed; failed: mutants; not applicable:
  frozen, antenna, rebuilt, levels, record

Every other check passed. Selected figures of the report are listed below.

==============================  =============================================
Item                            Result
==============================  =============================================
slack, func SS / TT / FF        setup +59.0 / +278.9 / +353.6 ps,
                                hold +31.7 / +20.5 / +12.3 ps
slack, shift SS                 setup +3,037 ps, hold +31.7 ps
ir                              VDD 1.05% (7.32 mV), VSS 1.16% (8.10 mV)
power                           158.1 mW at TT on the workload run
mutants                         26 of 30 (bar 26), control 20 of 20 (bar 14)
coverage                        99.7% of lines, 99.5% of branches
drc, routing                    0 violations, 0 router violations
placement                       92,018 cells, 56.8% of the core
==============================  =============================================

The own checks passed (final-layout targets, four-state run, internal bench
10 of 10 with return latency 8 and release latency 7 cycles worst, scan
shift through 16 chains of 27 to 922 flops, and the pin, SLVT, overflow and
scan fault cases), except the equivalence fault case, which looked for an
OR2 in the reset sweep that the new netlist no longer has. Commit bd22bea
widens it to an AND2 or OR2, after which the checker answers not equivalent
on this netlist, as it must.

The four surviving mutants were judged as follows. Mutant 4 (the response
load during the initialization sweep) cannot act, since no config record is
accepted before the sweep ends. Mutant 10 (one copy of the active bit)
needs a flipped macro bit, which no port can cause. Mutant 22 (the occupancy
floor's low bit) changes only which slot an insert takes, which the
specification leaves free. Mutant 7 (bit 0 of the lateness carried by a
deferred release in one window place) is probably observable, but no test
of it was written.

The pending row was removed after this run (commit 33a74e9). Run S3, the
same ``make signoff`` at commit c9a5054 without --record, rebuilt the same
layout (SS setup +50.5 ps and FF hold +12.3 ps on the flow's extraction),
passed all of the project's own checks and the 20 sign-off checks that
reported, and was stopped at the end of the session before ir, drc,
mutants, routing, exceptions, goals, faults and record reported. It has no
verdict.
