.. ============================================================================
.. integration.rst : rules for placing the CCU in the ingress pipe
.. ============================================================================

=================================
Manihiki-CCU integration notes
=================================

1 Placement
===========

One CCU serves each of the 16 ingress pipes. The traffic manager abuts the
north edge of the block and connects to its three wide interfaces there, so the
port budgets leave most of each cycle to the traffic manager (530 ps of the
1,176 ps cycle on inputs and 470 ps on outputs). The pin order on the north
edge is frozen with the traffic manager and must not change.

The north edge carries, west to east, enq_*, ret_* and req_*. Within each
interface the handshake pins come first, then the data from bit 0, lane 0
before lane 1. The west edge carries ts_*, clk, rst_n, scan_* and test_mode.

2 Clocks
========

clk runs at 850 MHz and ts_clk at 312.5 MHz, asynchronous to each other. Both
run at 100 MHz from the tester in scan shift. ts_time must be Gray coded and
advance by one count per ts_clk cycle, and must be launched from a ts_clk
register, because the CCU synchronizes each bit on its own.

3 Resets
========

rst_n and ts_rst_n are asynchronous, active low, and may be asserted and
released independently. rst_n must stay low for at least 4 clk cycles and
ts_rst_n for at least 4 ts_clk cycles. The traffic manager must clear its
credit counters for the return link on the same rst_n, because the CCU
returns all 8 credits of each lane after every core reset. test_mode is held
at 0 in functional operation, since it bypasses both reset synchronizers.

4 Return link
=============

The traffic manager holds 8 credits per return lane and sends a record only
while it holds one. A record sent without a credit is dropped. Config
responses leave on the request lanes in the order of their records, and each
config record gets exactly one response.

5 Power
=======

The block has one supply, VDD and VSS, fed from the top of the stack. The
supplies are fed at bump sites on a 30 um pitch, VDD and VSS alternating, onto
the M9 straps of the block's mesh. The static-drop limit of 2% per rail holds
for the block alone with feed points at those sites. M8 and M9 belong to the
block's grid, and signals cross the block on M7 and below only.

6 Test
======

The block has 16 scan chains (scan_in and scan_out on the west edge) with
scan_en as shift enable and test_mode as static test mode. The ts_clk flops
form chain 15 alone. Both clocks shift at 100 MHz.
