.. ============================================================================
.. lane_turns.rst : both intake lanes on one saturated bank
.. ============================================================================

===============================================
Run B1: intake lanes on one saturated bank
===============================================

The run sharing of the top-level testbench keeps both intake lanes full of
returns for bank 9. Lane 0 carries returns for that bank only, and lane 1
carries three for it and then one for another bank. Each lane sends whenever
it holds a credit, which offers far more than the bank's one operation in two
cycles. The testbench counts the credits of bank 9's records per lane over
2,000 cycles and takes each record's wait from its cycle on the port to its
credit.

On the allocator of commit 72cf4e4, lane 0 won every cycle in which both
lanes wanted the bank. Lane 1's window filled with bank 9 operations, its
FIFO stopped and its credits stopped with it, so its returns for other banks
also waited for the whole run::

  FIGURE lane1_contested_share 0.000
  FIGURE lane1_longest_wait 2194
  FIGURE lane1_other_bank_longest_wait 2192
  ERROR ... lane 1 took 0 of 1000 grants of saturated bank 9 (0.000), expected 40% to 60%

Commit b4da782 gives lane 1 a turn on a bank that lane 0 took from a
waiting operation of lane 1. Lane 0 stays off that bank until lane 1 has
taken it or no longer asks for it. The same testbench, at commit 9182b32 on
top of that change, passes.

The table below gives the figures of the run before and after the change.

==================================  ==========  ==========
Figure                              72cf4e4     b4da782
==================================  ==========  ==========
Lane 1 share of bank 9 grants       0.000       0.500
Bank 9 grants per cycle             0.500       0.500
Lane 1 longest credit wait          2,194       26 cycles
Lane 1 other-bank longest wait      2,192       26 cycles
Lane 0 longest credit wait          17          35 cycles
==================================  ==========  ==========

The run fails above 32 cycles of wait, two records of margin over the 26
measured. The workload run gave 1.831 returns per cycle after the change
against 1.843 before, still above 1.8. The second stepping's bench has
twelve runs already, so sharing was run on its patched sources by hand
(share 0.500, wait 26 cycles) and is not one of its listed runs.
