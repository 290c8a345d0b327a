# Manihiki-CCU

Manihiki-CCU is the end-to-end congestion controller of one switch ingress
pipe. It paces fabric requests for 4,096 virtual output queues (512 egress
ports by 8 classes): it takes two latency returns per cycle from the traffic
manager, keeps a moving average of fabric delay for each queue in sixteen
single-port state banks, adjusts each queue's pacing interval by AIMD against
a per-class delay target, and releases paced requests from a 1,024-slot rate
wheel held in eight two-port macros. Queues whose next visit lies more than
959 slots ahead are parked off the wheel, found again by a sweep of the
state banks and woken at their bank. It is one flat block, `ccu`,
implemented on ASAP7 at 850 MHz with 24 SRAM macros.

![Floorplan of the final layout](doc/layout.png)

The picture is the floorplan of the final base layout with the routing left
out. The sixteen state banks (S0 to S15, green) stand in two rows along the
south edge and the eight rate-wheel macros (W0 to W7, yellow) in one row
above them, each pair facing across a channel. Standard cells are drawn as
grey outlines, and the markers on the north and west edges are the pins. It
was drawn by `make picture-floorplan` (flow/picture_floorplan.tcl) from the
base layout of run S16.

## Status

This is **release 1.4**, at commit 0e765b4; the commits after it change
only documents and run records. Both steppings are **signed off under the
release bars**: run S17, `make signoff SIGNOFF_FLAGS=--release` at 8
threads on a clean checkout of the release commit (136 minutes), gave
SIGNOFF PASS for the base and for the second stepping. It built both
layouts from synthesis to the same DEFs as run S16, ran the project's own
checks and wrote the hand-off views. The sign-off command's mutant check
catches 26 of 30 (bar 26) and 19 of 20 in control logic (bar 14) in each
stepping.

Run S16 was `make signoff SIGNOFF_FLAGS=--record` at 8 threads on a clean
checkout of commit d6a2984: it recorded the figures of both steppings
(runs/signoff.csv), against which S17's record check compared its own.
Open: the starting utilization of the frozen outline, a target of the
requirements, and the second stepping's late run over 32 seeds, one of the
project's own checks, which fails on 15 of 32 seeds in S17, so S17's
`make signoff` ended with an error (below).

| Stepping | Configuration | Verdict under the release bars (S17) |
|---|---|---|
| Base | signoff/ccu.toml | SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, levels |
| Second (late change) | signoff/ccu_eco.toml | SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults |

CI (`.ci/run`, which runs `make ci`) passed on a fresh clone of the release
commit with an empty HOME, in 25 minutes.

Release 1.4 mends five functional defects of release 1.3, four in the base
and one in the late change (design review, section 9; records of runs C1 to
R6, C3 to R7, and M3 and S17). Each has a run of the corner bench (`make
corner`, `make eco-corner`, also run by `make internal`) that failed on
release 1.3 and passes now:

- Handshake outputs in a core reset (row D1): ret_credit, enq_ready and
  req_valid are gated by the synchronized reset, so they are low from the
  moment rst_n falls, with or without a clock.
- Targets against the release pointer (row D2): a visit parks a target more
  than 959 slots after N, so every insert lies within one turn of the
  pointer. Every queue parked at SLOT_CYCLES 2 with 1.95 requests per cycle
  offered now runs at 1.876 to 1.886 at its worst window of three
  intervals, against 1.284 to 1.297.
- NE past the wrap (row D3): a visit takes NE read more than 1,024 slots
  ahead with P clear, or 2,048 with P set, as passed and clamps it; intake
  operations, the sweep of a bank whose releases keep being deferred, and
  late wakes hold a drifted NE 5,120 slots behind N; and the sweep and the
  wake offer split ahead and passed where their targets can lie. A queue
  whose release was deferred for 9,000 slots asks again 52 cycles after the
  flood, against 14,769, and one deferred for 14,400 to 16,000 slots 55 to
  65 cycles after it, against 769 to 3,969 with the first mend of this row.
- Wheel lanes on one bank (row D4): a lane whose first pick loses a bank is
  owed it and wins their next meeting there. With 25 queues of one bank
  offering 1.54 visits per cycle, every queue gets 400 requests in 20,000
  cycles and both lanes about 250 grants per 1,000 cycles; before, lane 1
  was never granted the bank.
- Marks of the second stepping (row D5): a late entry marks its bank only
  against an intake grant. Uniform traffic gives 1.895, 1.887 and 1.931
  requests per cycle at LATE_SLOTS 0, 6 and 15 (1.701 and 1.708 before at 0
  and 6), and a bank whose entries became late returns to its demand once
  the returns stop.
- Layout: a strip east of the bank array, above its top edge, is held to
  35% placement density during global placement, where the wheel's nets
  cross its column (run N2), and cells swell from 80% route demand, which
  the denser bank fences of the held NE needed (run N3); global routing
  then has no overflow.
- Interface specification: ten statements and gaps closed (time-sync reset
  and latency, acknowledges, handshake, order across lanes, first credit,
  response rate, visits under contention, drops behind config records,
  spacing of visits).

The [release notes](doc/release.rst) list what the release contains, what
changed from release 1.3, its known limitations and how to rebuild every
view. The second stepping has its RTL and testbench as the base sources with
`eco/late_slots.patch`, and `make eco` makes it by script on the base's
final database (implementation specification, section 9). Its supply-only
layers (M8, M9 and their vias) are frozen in its sign-off configuration, and
`make eco-checks` compares every wire and via of its supply nets with the
base's. Both change scripts run on the release's layout: the repair of the
routed base (flow/eco.tcl, in `make final`) and the late change
(flow/eco_late.tcl, in `make eco`); no script or patch of an earlier layout
is left unused.

Closed in run S17, on both steppings where the item applies:
- Function: the testbench's runs on RTL and on both netlists, coverage, the
  mutant check (26 of 30, bar 26, and 19 of 20 in control logic, bar 14,
  in each stepping), the equivalence of the final netlist with the
  synthesized one and the RTL comparison (scan held off), crossings, structure, and the four-state run
  with no control output unknown after reset. In the testbench's wheel
  run, a queue of bank 5 at 64 slots whose release both return lanes defer
  for 15,800 cycles at SLOT_CYCLES 1 (658 deferrals) requests 66 cycles
  after the flood with lateness 15, against a bound of 300. The parked
  workload gives 1.838 returns and 1.882 requests per cycle in the testbench, and the
  interval sweeps pass all 24 runs with at least 1.8 requests per cycle. In
  the second stepping the closed-bank cases keep every bound of section 10
  over 32 seeds on RTL and both netlists (the late run that holds them
  fails on other limits, below), and its interval cases and workload pass
  at LATE_SLOTS 0 and 6.
- Timing in both modes at SS, TT and FF on extracted parasitics, clock slew,
  port skew and insertion, constraints, exceptions (each with its reason)
  and electrical limits.
- Layout: placement, macros, grid, routing, DRC, LVS (macros as black
  boxes), parasitics, static IR drop, power and the outline goal; global
  routing with no overflow and no router markers. For the second stepping
  also the frozen check against the base layout and its goals of at most
  300 cells added and 1,000 moved.
- Own checks on the final layouts: floorplan, pins, macros, chains, layers,
  utilization and SLVT share, the scan shift through all 16 chains, both
  latency limits, the corner runs of the five defects, the wake hold run,
  the interval sweeps with the wake probe, the clock checks at every
  corner, the second stepping's supply grid against the base's and the
  allocator's unit bench under mixed wheel traffic, and the hand-off views,
  each check also seen to fail on a bad input (the late run's report by
  hand, below).

Open. Two items stand in `signoff/pending`, and the remaining weaknesses
are kept in the documents:
- The second stepping's late run, over 32 seeds, fails on 15 seeds on its
  RTL and on 15 on each netlist in run S17, as in runs S13, E25, S16
  and R7, so `make eco-checks` and with it `make signoff` end with an error.
  Most failures are the burst into bank 6 with one wheel lane at
  LATE_SLOTS 2, with 12 to 16 deferrals against a limit of 7 that was
  derived for release 1.3's marking rule; two seeds judge fewer open
  cycles than the bench's floor of 100, and one seed has 4 late requests of
  bank 9 against 3. Run L1 traced the cause: where a bank is first marked,
  intake writes booked before the mark keep intake out of its first phase
  0s, the mark ends at phase 2, and the late entries lose up to three
  groups. Keeping the mark through a phase 1 in which the bank is written
  passed 31 of 32 seeds on the RTL, but needs a register per bank beyond
  the 300 cells allowed, and was not made.
- The run of the late run's report on a bad input (`make
  late-sweep-negative`) depends on the late run, so `make signoff` does not
  run it. Run by hand on run S17's folder, the report failed as it must
  ("no figures of case b" for seed 7), but the target's own test expects
  the line that a passing seed 7 prints, so the target fails while seed 7
  fails the late run (record of runs M3 and S17).
- The outline was frozen at RTL freeze for 50% starting utilization, and
  release 1.4's synthesized cells fill 54.33% of its core at the floorplan
  (53.89% in release 1.3; the mends added 206.3 um2, 125.9 of them for the
  held NE of row D3). The die is a locked
  limit, so the item stands in `signoff/pending`, behind three recorded
  attempts (runs A1 to A3). Reaching 50% needs a change of the wake path or
  of the wheel's occupancy map.
- Mutants that the testbench does not catch (run S17; the second
  stepping's numbers in brackets): mutant 27 (28), the sweep's test for an
  NE drifted ahead held at 0 in bank 5, acts only in passes of the sweep
  longer than about 6,650 slots, and no run catches it (corner floods of up
  to 30,000 slots did not). Control mutant 99, bank 9's window flag held at
  0 where it resets the run count of its deferrals, acts only in floods of
  bank 9; the corner run deferral_wrap of bank 9 catches it, the testbench
  floods bank 5 only. Mutant 20, the second flop of the reset synchronizer
  without its reset, changes the outputs only between clk edges, where the
  corner run reset_outputs catches it and the testbench does not look.
  Mutant 23 is caught by an internal-bench check only, and mutant 5 (6) was
  neither proved equivalent nor killed (record of run M2).
- A release deferred again and again keeps an NE that its visit reads
  correctly while the sweep of its bank peeks each word at least once in
  every 10,146 slots, which at SLOT_CYCLES 1 holds while a pass writes at
  most 67 wakes; the wake bound of section 6.7 holds at SLOT_CYCLES 1 while
  a pass writes at most 107 wakes (rows D3 and W18). Beyond those, a
  deferred queue can be delayed by up to 1,024 slots and a parked queue
  woken up to about 4,100 slots later than the bound. No run drove a pass
  that long.
- The bound on how long an active queue with a token goes without a
  request (interface specification, section 9) holds while its release is
  not deferred; under overload of one bank the corner run gives the shares.
- The second stepping's change takes 296 of the 300 cells allowed, and its
  setup slack at SS is the smaller one (table below). In the closed-bank
  case at SLOT_CYCLES 2 a group can start unmarked after a phase 0 without
  a return, and the wheel then gets 0.188 requests per cycle there, held
  to 0.18.
- The check of a flipped bit in bank 4 depends on timing, and the run of
  two forwarded returns on a flipped parked record covers one bank at one
  cycle per slot, with no wake between its returns.
- Second stepping, review rows U4, U5 and U15: a late release gains nothing
  against returns of its own queue; lane 0's bounds on a marked bank hold
  only while lane 1 has no older operation for another bank; and the
  closed-bank sweep gives the same figures on every seed.
- The late run's CNT_DEFER limit rests on the returns' random choice of
  queue (fewer than one false failure in 1,000 runs), and the base's incast
  run with parked queues waits 6,144 cycles for a sweep pass against a
  worst case of 6,656.
- The macros have typical-only timing views, so paths through them, and the
  macros' power and IR drop, are estimates.
- The placed size is 97,406 cells against the planned 50,000; the wake
  rule of release 1.2 added 14,429 (the implementation specification
  corrects the planned size to the count).
- Routing is tight: without the density limit of run N2 one edge in the
  wheel's column east of the bank array overflowed by one track, and with
  the held NE global routing kept single tracks over at route demands of
  0.9, 0.85 and 0.75, in places that moved with the netlist (run N3).
- The late change's tap finder matches nets by random signatures, by their
  sources and, for the intake grant of each bank, by the structure of the
  scoreboard's next state; a match is proved only by the sign-off's
  equivalence check.
- The flow is the team's own OpenROAD Tcl run by the router, not the
  OpenROAD-flow-scripts Makefile.

## Targets and results

The targets of the requirements are listed below against the measured
results of run S16, which timed the layout on the sign-off command's own
extraction. The interval sweep (`make intervals`) and the internal-check
bench (`make internal`, its runs B and the corner runs C2) are part of
`make signoff`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Returns per cycle, uniform traffic | at least 1.8 | 1.842 | S16 |
| Requests per cycle, uniform traffic | at least 1.8 | 1.844 | S16 |
| Returns / requests per cycle, every queue parked (1,125 slots) | at least 1.8 | 1.838 / 1.882 | S16 |
| Requests per cycle, 2,048 queues at 568 slots, SLOT_CYCLES 2 (8 seeds) | at least 1.8 | 1.801 to 1.806 | S16 |
| Requests per cycle, 4,096 queues parked at 1,138 slots, SLOT_CYCLES 2 (8 seeds) | at least 1.8 | 1.863 to 1.873 | S16 |
| Requests per cycle, 4,096 queues parked at 2,260 slots, SLOT_CYCLES 1 (8 seeds) | at least 1.8 | 1.813 to 1.818 | S16 |
| Requests per cycle, 4,096 queues parked at 1,050 slots, 1.95 offered, SLOT_CYCLES 2 (2 seeds) | at least 1.8 | 1.876 to 1.886 | S16 |
| Record written after its return | within 10 cycles | 8 cycles worst (211 judged) | S16 |
| Request valid after its slot comes due | within 7 cycles | 7 cycles worst (2,997 judged in one run; and in every interval run) | S16 |
| Lane 1 on a bank saturated by both intake lanes (review L6) | 40% to 60% of the grants | 50%, longest wait 26 cycles | S16 |
| Both wheel lanes on an overloaded bank (row D4) | every queue served, both lanes granted | 400 requests a queue, 249 to 251 grants a lane per 1,000 cycles | S16 |
| Request after a flood of a queue's bank (row D3), 4,000 to 16,000 slots | within 300 cycles, lateness 15, NE clamped | 52 to 65 cycles | C3 |
| Request after a flood of a queue's bank for 15,800 cycles at SLOT_CYCLES 1, testbench | within 300 cycles, lateness 15 | 66 cycles | S17 |
| Core clock, setup at SS / TT / FF, func | 850 MHz, slack at least 0 | +51.0 / +280.5 / +354.5 ps | S16 |
| Hold at SS / TT / FF, func | slack at least 0 | +30.7 / +18.0 / +12.1 ps | S16 |
| Scan shift at 100 MHz, setup / hold at SS | slack at least 0 | +3057.9 / +30.7 ps | S16 |
| TNS, every mode and corner | 0 | 0 | S16 |
| SLVT share | at most 35% | 6.7% (6,887 of 103,428 cells) | S16 |
| Die and core | 1.6:1, long edge north; die at most 49,441 um2 | die 279.99 x 176.58 um (49,441 um2), core 275.67 x 172.26 um | S16 |
| Utilization at the floorplan / final | 50% starting | 54.3% (listed in signoff/pending) / 60.2% | S16 |
| Routing layers | signals to M7, M8 and M9 power | met | S16 |
| Pins | wide interfaces north in frozen order, time sync and scan west | met (234 north, 62 west) | S16 |
| Clock-pin slew at TT | at most 60 ps | 23.8 ps (sign-off), 42.4 ps at tree pins (own check) | S16 |
| Port registers from the mean clock arrival | at most 30 ps | 10.0 ps | S16 |
| Clock insertion at SS | at most 350 ps (own target) | 268.8 ps mean, 281.1 ps worst | S16 |
| Global-route overflow between macros | none | 0 | S16 |
| Router markers / DRC violations | none | 0 / 0 (85,185 markers of the rules that stock blocks also break are not judged) | S16 |
| Static IR drop, worst rail | at most 2% | 1.16% | S16 |
| Power at TT, workload run |  | 161.2 mW | S16 |
| Coverage, lines / branches | at least 90% | 99.9% / 99.8% | S16 |
| Mutants, all / control | 26 of 30, 14 of 20 | 26 of 30 / 19 of 20 | S17 |
| Cells at synthesis / placed / routed | about 50,000 | 87,950 / 99,107 / 103,428 | S16 |
| Hold buffers in the routed base | at most 2,757, half of release 1.2's 5,514 top-level names (release 1.3's target) | 2,303 top-level names; 3,668 with those inside units (release 1.3: 2,305 and 3,452) | S16 |

The second stepping's figures are listed below, from run S16 where the
sign-off command measures them. Its other targets (coverage, IR drop,
outline, pins, layers) are met as for the base; the records of runs C1 to
R6 and C3 to R7 list them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells added / moved | at most 300 / 1,000 | 296 / 0 (none resized or removed) | S16 |
| Frozen macros, grid, clock tree, pins, outline | unchanged | unchanged | S16 |
| Supply nets against the base, wire by wire (own check) | identical | identical | S16 |
| Equivalence with the resynthesized RTL | proved | proved (scan held off) | S16 |
| Core clock, setup at SS / TT / FF, func | slack at least 0 | +30.9 / +280.2 / +354.5 ps | S16 |
| Hold at SS / TT / FF, func | slack at least 0 | +30.7 / +17.9 / +11.7 ps | S16 |
| Returns / requests per cycle, uniform traffic, LATE_SLOTS 15 (sign-off bench) | at least 1.8 | 1.842 / 1.844 | S16 |
| Mutants, all / control | 26 of 30, 14 of 20 | 26 of 30 / 19 of 20 | S17 |
| Closed-bank cases, 32 seeds on RTL: credit gap / credit wait / LATE_SLOTS write answered | at most 12 / 85 / 95 cycles | 8 / 62 / 64 cycles | S16 |
| Return under mixed late and timely wheel traffic, allocator unit bench | within 18 cycles | 6 cycles | S16 |
| Request after a flood of a queue's bank for 14,400 to 16,000 slots, LATE_SLOTS 15 | within 300 cycles, lateness 15 | 55 and 56 cycles | C3 |
| Requests per cycle, uniform traffic at LATE_SLOTS 0 / 6 / 15 (corner run) | at least 1.8 | 1.895 / 1.887 / 1.931 | S16 |
| Interval cases at LATE_SLOTS 0 / 6, least of 2 seeds (568, 1,138, 2,260 slots) | at least 1.8 | 1.801, 1.869, 1.810 / 1.802, 1.870, 1.814 | C3 |

## Building and testing

The block builds from this checkout with the installed tools: the synthesis,
layout, simulation and equivalence tools named in the [tool notes](tools/README.rst),
OpenROAD and its flow scripts, Yosys, Verilator, KLayout, Python 3 with
pytest, and the machine's sign-off command `signoff`, which is the project's
sign-off and is needed for `make bench`, `make ci` and `make signoff`.

| Command | What it does |
|---|---|
| `make ci` | The test command: everything that continuous integration runs (below) |
| `make test` | Model tests, the testbench through the sign-off command, the internal checks, the four-state run |
| `make intervals` | The interval sweeps: 8 seeds of each interval case in the internal-check bench |
| `make place` | Synthesis, floorplan, scan insertion and placement |
| `make final` | Clock tree, routing, repair on the routed layout, the GDS and the clock checks |
| `make views` | Hand-off views of the final layout: GDS, LEF, netlists, SPEF, Liberty per corner, SDC per mode |
| `make eco` | Second stepping: patched sources, their synthesis for the equivalence check, the change on the final layout, its GDS and clock checks |
| `make eco-checks`, `make eco-views` | The project's own checks and the hand-off views of the second stepping |
| `make signoff` | From a clean checkout to GDS at 8 threads, the project's own checks, the views and the whole sign-off, for the base stepping and then the second |

The testbench's declared time in design.json is 53 seconds (57 in
eco/design.json for the second stepping), the larger of two bench steps of
`make bench` (`make eco-bench`) on a fresh clone of the release commit; its
twelve runs take 23 seconds together (26 in the second stepping).

`make ci` runs the model's tests, `signoff run signoff/ccu.toml --only
lock,design,bench`, the internal-check bench, one seed of the parked interval
case, the mutants, the coverage check (`make coverage`), the second
stepping's bench on its patched sources (`make eco-bench`), the allocator's
unit bench under mixed late and timely wheel traffic (`make
eco-late-starve`), the flow through global placement with its constraint,
macro, supply, floorplan and scan checks, the equivalence check of that
netlist against the RTL, `signoff run --early` on the placed design, and the
pin-order, SLVT and channel-overflow checks on inputs that must fail them.
`make signoff` adds the checks that the sign-off command does not make:
utilization, SLVT share, pin sides and order, macros, chains and layers on
the final layout (flow/check_targets.py), the four-state run, both latency
limits (internal bench), the interval sweeps, the scan shift simulation
through every chain on the final netlist, channel overflow at the
global-route gate, insertion, port skew and clock slew at every corner
(flow/clock_check.tcl), the second stepping's supply grid against the
base's, wire by wire (flow/check_grid.py), the second stepping's late run
over 32 seeds on its RTL in the internal bench and on both netlists in the
testbench (`make eco-late-sweep eco-late-sweep-netlists`,
flow/netlist_bench.py), and each of these checks on a bad input. Build
results go to `build/`, which may be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file |
| `sim/` | Behavioural models of the two macros and the clock-gate cell |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Internal-check bench, scan shift bench, their runners and the project's own test cases |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Floorplan, macro, pin, grid, scan, placement, clock, routing, repair and view scripts |
| `tools/` | Bindings of the installed tools, the synthesis script and their versions |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Specification, implementation plan, integration notes and design review |
| `runs/` | Table of runs, a record of each run that decided something, and the sign-off figures (runs/signoff.csv, written by the sign-off command) |
