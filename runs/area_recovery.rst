.. ============================================================================
.. area_recovery.rst : runs A1 to A3, starting utilization
.. ============================================================================

=====================================================
Runs A1 to A3: area of the cells at the floorplan
=====================================================

1 Cause
=======

The starting utilization counts the cells of the synthesized netlist and the
macros against the frozen core of 47,486.9 um2. In run S11 the cells took
12,561.6 um2, 54.85% with the macros, against a target of 50%, which leaves
them 10,260 um2. The implementation specification (section 3.7) splits that
area by unit. Flops are 4,741.5 um2 of it and logic 7,799.1 um2, and the
wheel and the bank array hold more than half. The attempts below were each
measured at the floorplan (``build/flow/outline.txt``). The synthesis
settings of A2 and A3 were then built to the final layout with and without
the clock gates (runs I1 and I2), and the gates were left out.

2 Attempts
==========

Each figure is the outline script's. A1 and A1a were synthesized from the
RTL of release 1.2, A2 and A2a from that of commit bc055df (the wake window
of this release, which changes a few cells) and A3 from commit bb2e098.

=====  ===========================================  ===========  ============
Run    Change                                       Cells        Starting
                                                    (um2)        utilization
=====  ===========================================  ===========  ============
S11    Release 1.2                                  12,561.6     54.85%
A1     Synthesis at high effort                     12,236.9     54.16%
A1a    Synthesis for area (goal area, medium)       12,544.1     54.81%
A2     A1 with clock gates for enables of 8 bits    11,618.1     52.86%
       or more
A2a    A1 with clock gates for enables of 32 bits   11,754.7     53.15%
       or more
A3     A2 on the RTL with the request FIFO of 22    11,463.6     52.53%
       bits
I2     A3 without the clock gates, as released      12,108.0     53.89%
=====  ===========================================  ===========  ============

A1 rebuilds the logic at a higher search effort. It takes 2.6% off the
cells, all of it logic, and leaves the flops as they were. Its global route
had no overflow and setup at SS was +42.8 ps in the flow's report. Its
adders come out as ripple chains of MAJ cells, and the worst path of the
final layout in run A3 runs through one in the rate law of wheel lane 1
(13 MAJx2 in a row, 430 ps). What limits it is that synthesis can only
reshape the logic between registers that it must keep one for one.

A2 turns the enable of each set of register bits that share it into a clock
gate. No ASAP7 flop has an enable pin, so every enabled bit otherwise has a
2:1 multiplexer in front of it. Synthesis put in 982 gates for 7,754 bits
and took 619 um2 off A1. The allocator and the register block keep their
multiplexers, because the second stepping copies the fan-in cones of their
changed registers into the routed base. Gates of 32 bits or more (A2a) save
137 um2 less and gave no fewer hold buffers. What limits it is the clock
tree behind the gates. It is deeper, the tree builder's skew at CTS rose
from 15.7 to 31.5 ps. The final layouts of the same RTL and flow are
compared below, from the flow's own final report (``make final`` at 8
threads, commit 15db15a with and without the gates).

=========================================  ==========  ==========
Figure                                     I1, gates   I2, none
=========================================  ==========  ==========
Starting utilization                       52.53%      53.89%
Cell area of the routed layout (um2)       14,271      14,855
Hold buffers                               6,005       3,526
  of them at scan inputs                   3,487       1,765
  of them at register D pins               1,129       251
Setup slack at SS (ps)                     +39.2       +50.8
Hold slack at FF (ps)                      +12.2       +12.2
=========================================  ==========  ==========

The hold buffers that the gates add sit on paths from ungated into gated
registers, mostly in the bank ports and the wheel and intake lanes. Leaving
the lanes ungated took only 162 of the 2,479 away (5,843 hold buffers, at
53.08%). A
tighter skew limit at CTS (15 ps in place of 30) made the tree later and
gave more hold buffers, not fewer. Since the hold target of this release is
half of release 1.2's count, and the gates would have given back most of
what the chain order gained, they were left out.

A3 stores only the 22 variable bits of each request word in the two
request FIFOs, since ten bits are constant, and removes 240 flops. It
took about 140 um2 off. The other registers that copy another one are the
per-port copies of N's group, which review row W15 put there so that the
sweep's compare stays inside the port's fence, and about 50 bits elsewhere.

3 What the budget would need
============================

I2 is 1,848 um2 above the budget of 10,260 um2, and A3 with the gates
1,204 um2. The two changes of the
architecture that could give that much are listed in the implementation
specification (section 3.7). One wake path for the two banks of a fence
pair saves about 200 flops a pair, but runs the pair's wake path at 0.22
wakes per cycle against its capacity of one in 6, so it needs a review and
a new measurement of the parked workload. A full flag per slot in place of
the occupancy map's 3-bit counts needs valid bits in the wheel words, which
hold four entries of exactly 16 bits. Neither was attempted in this release.
The target is missed, signoff/pending keeps its row with the figure of run
I2, and the planned size is corrected to it.

4 Second stepping
=================

On the base of A2 the late change's tap finder failed twice. Timing repair
had put a buffer on four banks' wheel-side free terms, and one entry of the
response FIFO took its read value through an inverter. The finder now
follows such buffers and inverters, the layout script accepts a load behind
buffers on the tapped net, and the change added 279 cells to that base,
within the 300 of the specification. The equivalence check of the placed
netlist of A3 passed with the inferred gates, and the scan shift passed on
all 16 chains once the gates' test enable was joined to scan_en.
