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
ts_rst_n for at least 4 ts_clk cycles. ts_clk must run while ts_rst_n is low,
because the time-sync reset clears the time register and TS_RUNNING at ts_clk
edges. Until a time-sync reset has seen two ts_clk edges, which at power-up
means after ts_clk has started, the time and TS_RUNNING are random and
returns can be dropped as stale. ret_credit, enq_ready and req_valid are
low from the moment rst_n falls, also before clk starts. The traffic
manager must clear its credit counters for the return link on the same
rst_n, because the CCU returns all 8 credits of each lane after every core
reset. test_mode is held
at 0 in functional operation, since it bypasses both reset synchronizers.

4 Return link
=============

The traffic manager holds 8 credits per return lane and sends a record only
while it holds one. A record sent without a credit is dropped. Config
responses leave on the request lanes in the order of their records, and each
config record gets exactly one response.

5 Power
=======

The block has one supply, VDD and VSS, fed from the top of the stack at bump
sites of 16 um. The sites lie on a 30 um grid centred on the die, with VDD and
VSS in a checkerboard, so that every column of sites holds both rails. Each
bump lands on the M9 strap of its own rail. Under every column a VSS strap and
a VDD strap, 4 um wide and 2 um apart, run the height of the core inside the
bump footprint. The rule for the sites is given below, with x and y from the
lower-left corner of the die.

=================  ==================================================
Item               Rule
=================  ==================================================
Columns            9, at x = 19.995 + 30 i um (i = 0 to 8)
Rows               6, at y = 13.29 + 30 j um (j = 0 to 5)
Rail of a site     VDD where i + j is even, VSS where it is odd
VSS strap          Centred 3 um west of its column
VDD strap          Centred 3 um east of its column
=================  ==================================================

The static-drop limit of 2% per rail holds for the block alone with feed
points at those sites, each taken over the bump footprint on its own strap.
The sites follow the frozen outline, and the floorplan script writes them
for sign-off. M8 and M9 belong to the block's grid, and signals cross the
block on M7 and below only.

6 Test
======

The block has 16 scan chains (scan_in and scan_out on the west edge) with
scan_en as shift enable and test_mode as static test mode. The ts_clk flops
form chain 15 alone. Both clocks shift at 100 MHz.

7 Hand-off views
================

``make views`` writes the views of the base stepping from its final database
into build/flow/views, and ``make eco-views`` those of the second stepping
into build/eco/views. Both read each view back before they end. The timing
models are written one corner per session, from the functional constraints
without their driving cells, so that the integrating level adds its own
drive. The kit's extraction rules hold a single process model, so one SPEF
serves all three corners.

In release 1.4 the views of both steppings change again. The base is
rebuilt from synthesis with the mends of the release: the handshake outputs
gated by the synchronized reset, the park threshold of 959 slots, the
wrapped-NE test and the held NE, and the owed banks of the wheel lanes. The placement holds
a strip east of the bank array to a lower density, so the cells move, but
the floorplan, pin, macro and grid scripts and the constraints otherwise
stay, and the outline, the pin order and sides, the macro sites and the
grid's rule are those of release 1.2. The ports, registers and register map
are unchanged. At the ports, ret_credit, enq_ready and req_valid now go low
as soon as rst_n falls, with or without a clock (section 3). The second
stepping is the late change on the new base, with its new marking rule
(section 10 of the specification). The scan chains keep their ports and
lengths, but the order of registers within a chain changes, so scan
patterns must be generated again from ccu_pg.v.
Software that writes RATE_CTRL must keep the rule of section 10 of the
specification: write LATE_SLOTS back as read, and set it low only for the
behaviour that section describes.

The views are listed below with their use, corner and mode.

=================  ==============================  ==========  ==========
File               Use                             Corner      Mode
=================  ==============================  ==========  ==========
ccu.gds            Layout for the chip's GDS       all         all
                   merge; the same file as the
                   final GDS
ccu.lef            Abstract for placement and      all         all
                   routing at the top: pins and
                   supply straps, every layer in
                   use blocked over the block
ccu.v              Netlist for simulation and      all         all
                   equivalence, without fillers,
                   taps or supply pins
ccu_pg.v           Netlist with every cell and     all         all
                   the supply pins, for LVS and
                   power-aware checks
ccu.spef           Parasitics of the routed        all         all
                   layout, for flat timing
ccu_SS.lib         Timing model for setup at the   SS, 0.63 V  func
                   top                             100 C
ccu_TT.lib         Timing model for power and      TT          func
                   typical timing
ccu_FF.lib         Timing model for hold at the    FF          func
                   top
ccu_func.sdc       Functional constraints after    all         func
                   the clock tree
ccu_shift.sdc      Scan shift constraints after    all         shift
                   the clock tree
=================  ==============================  ==========  ==========

The 24 SRAM macros have typical timing only, also at SS and FF. Every figure
on a path that starts or ends at a macro pin is therefore an estimate: the
arcs of ccu_SS.lib and ccu_FF.lib that pass through the state banks and the
wheel macros, setup and hold of paths through them in the sign-off reports,
and the power of the macros, which the specification gives as 2.5 mW per
256x64 and 1.5 mW per 128x64 macro. Paths between standard cells are timed at
each corner's own Liberty.

The read-back links ccu.v with the SPEF and both constraint files in OpenSTA,
loads the three timing models and the GDS, and reads the abstract into the
router. Outputs that drive no load (unused adder carries) have no
parasitics, and are the only drivers the check passes over.
