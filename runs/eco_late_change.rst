.. ============================================================================
.. eco_late_change.rst : the late change on the routed layout
.. ============================================================================

===========================================
Runs E1 to E14: the late change on the base
===========================================

Each run applied ``flow/eco_late.tcl`` to the final database of run S2 (the
same layout as the signed-off run S4) at 4 threads, and took about a minute
to a routed, filled and extracted database. Every run routed with no router
violation and moved no existing cell. The slack figures are the flow's own
timing at SS and FF on its extraction, which read 8.5 ps below the sign-off
command's on the base (+50.5 against +59.0 ps).

=====  =======================================================  ======  ========  =======
Run    Change against the run before                            Cells   SS setup  FF hold
=====  =======================================================  ======  ========  =======
E1     First build: the closing gates the intake requests       226     -145.5    +11.7
E2     SLVT gates and a stronger register on the closing side   226     -54.4     +11.5
E3     Compare taken from the intake bank registers, not the    226     -43.4     +8.8
       request nets, which pass through two slow inverters
E4     Lane-granted flag buffered off its critical register     226     -45.4     +10.1
E5     Bank registers duplicated, gates placed at their load    234     -36.2     +6.4
E6     Registers on the nearest clock leaf of their unit        234     -11.8     +11.2
E7     Five-input AND of double drive                           234     +4.4      +11.6
E8     Rule after review: close unless the lane's grant is      246     -196.1    +12.2
       on the bank, read from the lane's grant register inputs
E9     Rule as built: no grant term, closing phase of 3 in 4    234     +8.8      +12.0
E10    Reset from the synchronizer; taps checked for sense,     242     +9.5      -1.2
       eight inverters added
E11    A buffer after each new register on the scan path        266     +13.7     +12.3
E12    Every tapped net matched by simulation signature         275     +12.1     +12.2
E13    No inverter on bank taps of the opposite sense; new      267     +13.6     +12.3
       register names escaped as the base's are
E14    LATE_SLOTS registers of triple drive, a buffer for each  271     +12.6     +12.3
       threshold bit at the allocator
=====  =======================================================  ======  ========  =======

The first runs showed the cause plainly. The late side of E1 reads::

  161.0  505.3 v u_bank_alloc/late_bank[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   62.7  568.0 v u_bank_alloc/eco_late_331/Y (XOR2x1_ASAP7_75t_L)
   54.3  622.3 v u_bank_alloc/eco_late_333/Y (AND5x1_ASAP7_75t_L)
   43.6  666.0 ^ u_bank_alloc/eco_late_335/Y (NOR2x1_ASAP7_75t_L)
   47.9  713.9 ^ u_bank_alloc/eco_late_338/Y (AND2x2_ASAP7_75t_L)

The intake request that this gate meets is on the allocator's longest paths,
so every picosecond behind it counts. E2 to E7 shortened that side from
registers to the last gate, and added 22 ps of clock arrival back by moving
the new registers off the one clock leaf of the allocator's anchor register.

The review of the rule (design review, section 4) asked for the lane's
grant to be consulted, so that a late release that its lane passes over
still wins its bank. E8 read the grant at the inputs of the lane's read
stage, which settle 1,070 ps after the clock, and missed by 196 ps on the
new flag register. The grant is therefore not consulted (E9), and a phase
counter keeps one cycle in four free of closings.

The equivalence check of E9's netlist with the resynthesized second-stepping
RTL (the sign-off command with only the logic checks) reported 1,201 of
13,878 register next states as differing, LATE_SLOTS among them, and the
gate-level runs of the bench on that netlist then failed the register
read back (``response for 0x040: value 0xf031, expected 0x8031``): LATE_SLOTS
never took a write. The reset net that the script had taken by its
synthesized name had lost an inverter pair in layout optimization and
carried the opposite sense, so the registers were held at their reset
value. A check of every tapped net against the synthesized netlist, tracing
both back to the gate that drives them, then found eight more nets of the
opposite sense (one request and seven bank bits). E10 takes the reset from
its synchronizer and adds an inverter where a sense differs. Its new
registers, chained one after another on different clock leaves, missed
hold on the shift path by 1.2 ps at FF, which E11 mends with a buffer after
each.

E11's equivalence check with the resynthesized RTL still reported 1,195 of
13,878 register next states as differing, with no counterexample in the
proof log. The list held the registers of both intake lanes, both wheel
lanes and the allocator's scoreboard, and of the new registers only
late_valid[0] and late_bank[3:0] (lane 0). The bench passed, so the
difference lay in states that the runs do not reach. Two tapped nets were
wrong. The script had taken the wheel's age bit wh_older[14] and the intake
bank bit in_bank[8] from an input pin of a gate that reads them in the
synthesized netlist, and timing repair had swapped that pin with its
partner, so both nets carried another signal::

  synthesis   AOI22x1 u_bank_alloc/_16789_  B1 = wh_older[14]  B2 = _08422_
  layout      AOI22x1 u_bank_alloc/_16789_  B1 = _08422_

E12 chooses every tapped net by its function instead of its name. Both
netlists are evaluated, gate by gate from the library's functions, on 4,096
random values of every input port, register output and macro output, which
have the same names in both. A net of the layout is taken only where its
word equals that of the synthesized port bit, or its complement (then
behind an inverter). Candidates come from the names first and then from
every net of the layout; 18 of the 181 points are complements and one
(wh_req[3], which layout optimization had merged into its loads) is built
again from its synthesized gate with matched inputs. The script stops where
no net matches.

With E12 the sign-off command's equivalence check proved every register
next state, output and macro input of the changed netlist equal to the
resynthesized RTL (run with only the equiv and frozen checks, 320 s)::

  PASS  frozen       7 of 7 items passed, 308 s
  FAIL  equiv        6 of 7 items passed, 320 s
          fail pending/*: nothing fails under the pending row ccu_eco:equiv: remove the row

The pending row was removed. E12 added 275 cells, moved and resized none,
rerouted 676 nets and routed with no router violation. The project's own
checks of the second stepping passed: the final-layout targets, the clock
checks at SS, TT and FF and the scan shift through 16 chains on E12's
layout, and the internal bench (11 runs, the late run among them) and the
four-state run on the second stepping's RTL.

The first whole sign-off run of the second stepping, on E12, passed 25
checks and failed four (run directory eco_whole, commit 9cd0f93 with the
pending row removed)::

  FAIL  parasitics   0 of 3 items passed, 1357 s
          fail SS: 77 of 95113 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_262_clk, ...
  ERROR power        0 of 1 items passed, 1592 s
          error run: the parasitics do not fit the layout (net u_bank_alloc/late_bank\[1\]$_DFF_P_ not found)
  FAIL  mutants      1 of 2 items passed, 2538 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

The base database stores the brackets of a register name escaped
(``wh_flight_queue\[100\]$_DFF_P_``), but the script had created the new
registers with plain brackets, which a DEF reader takes as a bus bit. The
extracted parasitics and the netlist then named the new registers
differently, so every net on one of their pins (the clock leaves, the scan
enable, the data and the outputs, 77 in all) lost its parasitics, and the
power and IR checks stopped (ir failed with power). E13 creates the names
escaped. A count of the loads of every new cell also showed that E12's
inverters on the eight intake bank taps of the opposite sense drove
nothing, since the compare reads the bank register behind the tap and
takes its sense from there. E13 adds no cell for them (267 cells, every
one with a load).

Of the five surviving mutants, four are the base's survivors (run
S2). The fifth held bit 3 of a bank that wheel lane 0
offers from window place 3 at 1, so that a late release there closed bank
14 in place of bank 6. The ``late`` run only used bank 9, whose bit 3 is
set, and with two wheel lanes the other lane closes the same bank and hides
a wrong closing. The run now has a second case on bank 6, with request lane
1 stalled so that wheel lane 0 alone closes the bank, and both lanes
stalled for the first 400 cycles so that the backlog keeps lane 0's window
full and its oldest late entry takes every place in turn. With one closing
lane no release should wait until it is deferred, and the case requires
CNT_DEFER to stay 0. On a copy of the RTL with that mutation written in,
the run failed for seeds 1 to 7 and 23 (1 to 6 deferrals). On the second
stepping's RTL it passed for the same seeds (0 deferrals), and for seed 23
also in the four-state simulator.

The whole sign-off run on E13 (run directory eco_whole2, commit 826c756)
passed every check but one, mutants included (the new case caught the
fifth survivor). With the parasitics now complete, the electrical check
found the LATE_SLOTS outputs over the slew limit::

  FAIL  electrical   9 of 13 items passed, 1182 s
          fail slew/func/SS: 46 pins over; worst u_bank_alloc/eco_late_83/B 0.4304 ns (at most 0.32), ...

Each of the four registers, a single-drive flop in the register block,
drove its read back, its own hold gate and eight compare gates in the
allocator over the length of the block. E14 gives the registers triple
drive and puts a buffer in front of each bit's eight compare gates, which
the placement step sets among them. The script now also writes the slew
and capacitance violators of the changed layout
(``eco_late_electrical.txt``). That report listed the same pins on E13
(worst 458.8 ps against 320 ps, on the flow's extraction) and is empty for
E14.

E14 is the layout that ``make signoff`` builds. Run S5
rebuilt it from a clean checkout and the sign-off command passed every
check of the second stepping on it.
