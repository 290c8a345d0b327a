.. ============================================================================
.. bench_mutants.rst : surviving mutants of the sign-off draw
.. ============================================================================

=======================================================
Run M1: the four surviving mutants of the base stepping
=======================================================

Run S5 (commit f2fb1bd) left four of its 30 drawn mutants alive: 4, 7, 10
and 22. The RTL has not changed since. Each mutant was first made by hand in
a scratch copy of the RTL and the bench was built on it. All 11 runs passed
on each copy. To see whether a mutant acts at all, every run also hashed the
ports in every cycle (req_valid, the data of each valid request lane,
ret_credit, enq_ready) and the hashes were compared with the unchanged
design. A monitor in another scratch copy counted how often the changed
signal could matter. Only mutant 7 called for a new test. For the other
three, the reasons are given below.

The mutants check then ran once on commit dd4ad68 with
``signoff run signoff/ccu.toml --only mutants -j 4``, with the same draw::

  PASS  mutants      2 of 2 items passed, 401 s
        note: survivor 4 (all): rtl/ccu_req_out.sv:165: u_init_sweep.ready stuck at 1 in 'hold_valid && ready', in the logic of u_req_out.resp_load
        note: survivor 10 (all): rtl/ccu_pkg.sv:143: g_wheel_lane[0].u_lane.u_rate_law.visit_record[56] stuck at 0 in 'copies[0] & copies[2]', in the logic of g_wheel_lane[0].u_lane.u_rate_law.active
        note: survivor 22 (all): rtl/ccu_wheel.sv:437: u_wheel.floor_base[0] stuck at 0 (Yosys's $dff, pin Q, bit 0 of 10)

  all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
  control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The verdict of each mutant is listed below.

======  ===============================  ==============  ===============================
Number  Change                           Ports before    Verdict
======  ===============================  ==============  ===============================
4       init ready taken as 1 in the     same in all 11  cannot act after a core reset
        urgent response load             runs
7       bit 0 of the lateness carried    same in all 11  caught by test=incast,seed=13
        by a deferral from place 2 of    runs
        wheel lane 1
10      copy 0 of active left out of     same in all 11  cannot act, since no port can
        one term of the visit's vote     runs            give a record unequal copies
22      bit 0 of the first insertable    differ in       acts only on what the
        slot's base held at 0            test=fullwheel  specification leaves free
======  ===============================  ==============  ===============================

Mutant 7
--------

Every deferral in the incast run from place 2 of lane 1 was at lateness 15.
The monitor counted 49. The mutant carries 14 instead, but the release was
then either deferred again or visited at least one slot late, since the
bursts ran at one cycle per slot, and either way the lateness went back up
to 15. No request showed the wrong value.

The incast run now ends with six bursts into bank 5 that begin at one cycle
per slot and switch to eight after 300 cycles. Sixteen more queues of that
bank are active, so that both release windows fill and every place is used.
A release deferred in the first part is at least 16 slots late, so it
carries 15 through every later deferral, and its first visit after the
burst must report 15. At eight cycles per slot that visit is on time, so a
carried 14 shows. The check is the fail at line 2079 of the testbench. With
the mutant the run reads::

  ERROR at 25958.4 ns, cycle 22073: queue 2800 of the busy bank: first request after slow-ending burst 0 reports lateness 14, expected 15
  INFO incast: 120 first requests after slow-ending bursts, 4 below lateness 15

The design passed the new check with seeds 1 to 8 and 13 (120 first
requests at 15 in each run). The mutant failed it with all nine seeds, each
time with 4 to 8 requests at 14.

Mutant 4
--------

The mutant lets the holding register load lane 0 with an urgent response
while the initialization sweep runs. That needs hold_valid at 1 with ready
at 0, and no reachable state has both. Every register on the path from the
return port to the holding register is cleared by the synchronous core
reset on the same edge that clears ready: held and ret_credit of each intake
lane, the intake FIFO counts, the config order pointers, access_valid,
reply_valid, resp_count and hold_valid. While ready is 0, no credit pulse is
made, so held stays 0 and no record is accepted. Nothing then enters the
intake FIFOs, cfg_valid, access_valid and reply_valid stay 0, the response
FIFO stays empty and hold_valid stays 0. ready rises once the sweep ends
and falls only with a core reset. So hold_valid implies ready in every
state after a reset, and the mutated condition equals the original. From
an all-zero start without a reset, ready and hold_valid both stay 0.
test_mode only selects the reset source, and scan_en only forces the
occupancy map's clock gates on. Neither can break the chain.

Mutant 10
---------

The mutant drops the term of copies 0 and 2 from the vote of the active
copies that the visit of lane 0 takes. The vote changes only for copies 101.
A visit takes its record from rd_record, the selected bank's read register,
or takes the default record with voted copies when parity is bad. Unequal
copies can therefore reach the vote only from a stored word with good
parity. Every write into a state macro passes its bank's write register,
and there are three sources. The sweep writes the default record (copies
000). The intake lanes and the rate law write three equal copies. When more
than one requestor hits a bank, their write data are ORed, and an OR of
words with equal copies still has equal copies. Parity is formed after that
register. The sweep writes all 256 words of every bank before ready rises
and before the first visit. The read register is loaded only in the cycle
after a macro read or a peek. The bank allocator grants a read only into a
cycle with no write booked on its bank, so each visit reads its own word.
Unequal copies with good parity need two flipped macro bits, since one flip
also breaks parity and takes the default path, and no port sequence can flip
a stored bit. The
majority vote of the specification (section 6.3) is therefore never
exercised here from the ports.

Mutant 22
---------

floor_base is the slot under the release pointer when the first insertable
slot is taken. It sets the closed window of the insert search and the check
that refuses a write into a slot the pointer has passed. With bit 0 held at
0 and the pointer at an odd slot p, the window covers p - 1 to p + w - 2
instead of p to p + w - 1. Two effects follow.

- Slot p - 1 has already been released and takes entries for its next turn.
  An insert whose first free slot is p - 1 is retried. It is then written,
  into that same slot, once the pointer reaches an even slot, at most one
  slot period later while the pointer moves.
- Slot p + w - 1 is offered to the search. It has not yet been read, and
  the passed check and the read hold still apply to it, so an entry is
  never written into a slot after its prefetch.

No queue is lost or doubled and no entry lands more than a turn ahead. The
specification gives no latency for an insert and no order among entries
written in different cycles. It also leaves free how close to the pointer a
slot can still be taken. The effect is visible only in test=fullwheel. In
that run both builds gave 18,508 requests, with the same count per queue
and the same lateness in every request. From cycle 14,442 on, requests of
one slot left in another order, by at most 5 cycles. In scratch copies of
that run with its second phase at 1, 2, 3 and 5 cycles per slot, the
request rate and CNT_DEFER matched the design's in every case. At 3 cycles
per slot, 7,960 requests reported lateness 0 against the design's 7,957.
A test that caught this mutant would have to fix a point the specification
leaves open, so none was written.

Bench time and other runs
-------------------------

``make bench`` passed all 11 runs in 27.4 s of simulation, and the incast
run took 2.8 s instead of 2.2 s. design.json keeps 32 s. ``make eco-bench``
passed all 12 runs of the second stepping in 24.1 s, since its patch still
applies. ``make internal`` passed 10 of 10.

Not run: gatesim and coverage with the new incast phase, and the mutants
of the second stepping. The arguments for mutants 4 and 10 rest on reading
the RTL and were not checked by a proof.

=========================================================
Run M2: the survivors of release 1.3, in both steppings
=========================================================

The mutants check ran on release 1.3's RTL (the wake window closes 5
cycles after the wake) with the same draw, once for each stepping::

  signoff run signoff/ccu.toml --only mutants --out build/signoff/mutants_h1 -j 4
  signoff run signoff/ccu_eco.toml --only mutants --out build/signoff/mutants_h1_eco -j 4

Both passed, the base in 432 s and the second stepping in 455 s::

  PASS  mutants      2 of 2 items passed, 432 s
        note: survivor 5 (all): rtl/ccu_req_out.sv:165: u_init_sweep.ready stuck at 1 in 'hold_valid && ready', in the logic of u_req_out.resp_load
        note: survivor 23 (all): rtl/ccu_wheel.sv:489: u_wheel.floor_base[0] stuck at 0 (Yosys's $dff, pin Q, bit 0 of 10)
        note: survivor 24 (all): rtl/ccu_bank_port.sv:152: '!wake_repair' stuck at 1, in the logic of u_bank_array.g_bank[4].u_port.wake_opens

  all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
  control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The second stepping gave the same figures, with survivor 6 in place of 5.
The checker itself proved mutant 13 equivalent in both (the enable of one
occupancy-map clock gate, u_wheel.g_map[50], stuck at 1). Mutant 24 is new
in release 1.3. Its line, the window's opening, is the one that the
release changed.

The outcome for each survivor is given below. The internal bench is not a
bench of the sign-off command, so the command's figures stay at 27 of 30.
A mutant killed there is caught by make internal and make eco-internal,
which make signoff runs.

======  ================================  =======================================
Number  Change                            Outcome
======  ================================  =======================================
5 (6)   init ready taken as 1 in the      open: cannot act after a reset (run
        urgent response load              M1, then mutant 4), and the proof
                                          gave no answer
23      bit 0 of the insert window's      killed by the internal bench's insert
        base held at 0                    window check
24      a rewrite of a word with bad      killed by the internal bench's wake
        parity opens bank 4's window      window check
======  ================================  =======================================

Mutant 23
---------

As run M1 found for it (then number 22), the mutant changes only what the
specification leaves free. It closes the slot that the pointer has just
released, so that an insert whose first free slot it is waits one slot
period and then lands in the same slot. The internal bench now compares
the window's base with its end less its width in every cycle, which holds
the base at the release pointer. The mutant, applied by hand to a scratch
copy of the RTL, fails the workload run of the internal bench::

  ERROR at 310.5 ns, cycle 264: internal: insert window: base 0 is not its end 3 less its width 2

The check compares registers of the design with each other, not with a
figure of the specification.

Mutant 24
---------

With the mutant, bank 4 opens a wake window after rewriting a parked word
with bad parity. Section 6.7 of the interface specification rules this out,
since an intake write landing in such a window would clear the P that it
has just set and lose the queue. The testbench never lands an intake write
there, so nothing showed at the ports. The internal bench now allows a
port's window to be open only within 5 cycles of a wake of the window's
word. The parity run flips a bit of a parked queue in bank 4, and with the
mutant it fails::

  ERROR at 5186.2 ns, cycle 4410: internal: bank 4: window open on word 83, 4410 cycles after the last wake, of word 0

Mutant 5
--------

The mutant is run M1's mutant 4, and the argument given there still holds:
after a core reset hold_valid implies ready, so the mutated condition
equals the original in every reachable state. No test can catch it, so a
proof was tried. make mutant-equiv (tools/mutant_equiv.sh) synthesizes a
changed copy of rtl/ and runs the equivalence checker on it against the
RTL's reference, from the reset, with scan_en and test_mode at 0. Both
claims that the checker offers for this gave no answer within 900 s::

  mode reset:   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 687 s; no-proof no relation between the registers was found
  mode replace: Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 684 s; no-proof no relation between the registers was found

The checker pointed at u_req_out.hold_wait, whose next value differs only
in states with hold_valid set and ready clear. Without the invariant that
excludes them it cannot pair the registers. Only exit 0 counts, so the
mutant stays a survivor, without a proof.

Not run: the two new internal checks on the second stepping's RTL with the
mutants applied, and a sign-off mutants run with another seed.
