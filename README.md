# Manihiki-CCU

Manihiki-CCU is the end-to-end congestion controller of one switch ingress
pipe. It paces fabric requests for 4,096 virtual output queues (512 egress
ports by 8 classes): it takes two latency returns per cycle from the traffic
manager, keeps a moving average of fabric delay for each queue in sixteen
single-port state banks, adjusts each queue's pacing interval by AIMD against
a per-class delay target, and releases paced requests from a 1,024-slot rate
wheel held in eight two-port macros. Queues whose next visit lies more than
1,023 slots ahead are parked off the wheel, found again by a sweep of the
state banks and woken at their bank. It is one flat block, `ccu`,
implemented on ASAP7 at 850 MHz with 24 SRAM macros.

![Floorplan of the final layout](doc/layout.png)

The picture is the floorplan of the final base layout with the routing left
out. The sixteen state banks (S0 to S15, green) stand in two rows along the
south edge and the eight rate-wheel macros (W0 to W7, yellow) in one row
above them, each pair facing across a channel. Standard cells are drawn as
grey outlines, and the markers on the north and west edges are the pins. It
was drawn by `make picture-floorplan` (flow/picture_floorplan.tcl) from the
base layout of run S12.

## Status

This is **release 1.3**, at commit 1b0d8b0. Both steppings reach **SIGNOFF
PASS under the release bars** in run R3, which was `make signoff
SIGNOFF_FLAGS=--release` at 8 threads on a clean checkout of that commit.
R3 built both layouts from synthesis, to the same files as run S12, which
recorded their figures, ran every one of the project's own checks, which
passed, wrote the hand-off views and ended with the verdicts below. One
target of the requirements stays open, the starting utilization of the
frozen outline (below).

| Stepping | Configuration | Verdict of run S12 (with --record) | Verdict of run R3 (release bars) |
|---|---|---|---|
| Base | signoff/ccu.toml | SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record | SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, levels |
| Second (late change) | signoff/ccu_eco.toml | SIGNOFF PASS: 29 passed; not applicable: antenna, rebuilt, levels, faults, record | SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt, levels, faults |

Run S12 recorded both steppings' figures in runs/signoff.csv (the base at
commit 26bd818, the second stepping at commit 395a305). CI (`.ci/run`,
which runs `make ci`) passed on fresh clones of commits 26bd818 and 1b0d8b0
with an empty HOME, in 17 minutes each.

Release 1.3 changes both steppings, and with them all views:

- The wake window (design review row W17). The window that a wake opens on
  its word now lasts 5 cycles and is never extended, because an intake
  operation takes P from its own read and writes exactly 5 cycles after
  it. A woken queue under a stream of returns no longer holds back the
  other wakes of its bank (run B4: the first other wake came 120 cycles
  after the stream's wake, against 12,067 in release 1.2). The rule is in
  the interface specification, section 6.7; a fresh reading of the change
  gave review rows W18 to W24.
- Area: synthesis at high effort and a request FIFO of the variable fields
  only take the cells at the floorplan from 12,561.6 to 12,108.0 um2
  (53.89% of the frozen core). Clock gates from synthesis would reach
  52.53% but were not kept, because they left 6,005 hold buffers
  (implementation specification, section 3.7, and the record of runs A1 to
  A3).
- Hold repair: the scan chains are ordered again by clock leaf after the
  tree, and hold repair before routing pads with the kit's delay cells. The
  base carries 3,452 hold buffers against 8,974 (runs H0 to H2 and S12).
  Counted by top-level names only, as the target of 2,757 (half of 5,514)
  was, it carries 2,305.
- The second stepping's tap finder and layout script follow the buffers and
  inverters that repair and synthesis put on the tapped nets, and take the
  response FIFO's read value in the sense its entries read it.
- The testbench is the locked one. The internal bench gained the wake hold
  run, a run of two forwarded returns on a flipped parked record (row W19),
  checks that kill mutants 23 and 24, and the wake probe's count over the
  interval sweeps; the interval case of 2,048 queues runs at 568 slots and
  is held to 1.8 requests per cycle.

The [release notes](doc/release.rst) list what the release contains, what
changed from release 1.2, its known limitations and how to rebuild every
view. The second stepping has its RTL and testbench as the base sources with
`eco/late_slots.patch`, and `make eco` makes it by script on the base's
final database (implementation specification, section 9). Its supply-only
layers (M8, M9 and their vias) are frozen in its sign-off configuration, and
`make eco-checks` compares every wire and via of its supply nets with the
base's.

Closed in runs S12 and R3, on both steppings where the item applies:
- Function: the testbench's runs on RTL and on both netlists, coverage, the
  equivalence of the final netlist with the synthesized one and the RTL
  comparison (scan held off), crossings, structure, and the four-state run
  with no control output unknown after reset. The parked workload gives
  1.842 returns and 1.887 requests per cycle in the testbench, and the
  interval sweeps pass all 24 runs with at least 1.802 requests per cycle
  at 568 slots, 1.865 at 1,138 slots and 1.812 at 2,260 slots of one cycle.
  In the second stepping the closed-bank cases keep every bound of section
  10 over 32 seeds on RTL and both netlists.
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
  latency limits, the wake hold run, the interval sweeps with the wake
  probe, the clock checks at every corner, the second stepping's supply
  grid against the base's, its late-run sweeps and the allocator's unit
  bench under mixed wheel traffic, and the hand-off views, each check also
  seen to fail on a bad input. In S12 the target check first stopped at a
  clock-style inverter on a shift link; with its fix (commit a75223b) it
  passed all 8 checks in run R3.

Open. One item is listed in `signoff/pending`, and the remaining weaknesses
are kept in the documents:
- The outline was frozen at RTL freeze for 50% starting utilization, and
  release 1.3's synthesized cells fill 53.89% of its core at the floorplan
  (54.85% in release 1.2). The die is a locked limit, so the item stands in
  `signoff/pending`, behind three recorded attempts (runs A1 to A3).
  Reaching 50% needs a change of the wake path or of the wheel's occupancy
  map.
- The wake bound of section 6.7 holds at SLOT_CYCLES 1 only while a pass
  writes at most 39 wakes (row W18); the wake hold run woke 255 queues of a
  bank busy in every cycle with the latest 4,024 slots after its target.
- Mutants: 27 of 30 and 20 of 20 caught by the sign-off command in the base
  (run S12). Mutants 23 and 24 are caught by internal-bench checks only,
  which the locked testbench cannot take, and mutant 5 (6 in the second
  stepping) was neither proved equivalent nor killed: the equivalence
  checker gave no answer within 900 s (record of run M2). The late run's
  comparison of the banks passes a fault that hits every bank alike.
- The check of a flipped bit in bank 4 depends on timing, and the run of
  two forwarded returns on a flipped parked record covers one bank at one
  cycle per slot, with no wake between its returns.
- Second stepping, review rows U4, U5 and U15: a late release gains nothing
  against returns of its own queue; lane 0's bounds on a marked bank hold
  only while lane 1 has no older operation for another bank; and the
  closed-bank sweep gives the same figures on every seed, with no peek in
  those banks (the model's search covers the peeks).
- The late run's CNT_DEFER limit rests on the returns' random choice of
  queue (fewer than one false failure in 1,000 runs), and the base's incast
  run with parked queues waits 6,144 cycles for a sweep pass against a
  worst case of 6,656.
- The macros have typical-only timing views, so paths through them, and the
  macros' power and IR drop, are estimates.
- The placed size is 96,443 cells against the planned 50,000; the wake
  rule of release 1.2 added 14,429 (the implementation specification
  corrects the planned size to the count).
- Routing between the bank rows and at the mouth of the second bank channel
  is tight, and chain orders that moved more shift links overflowed there
  at other placement seeds.
- The late change's tap finder matches nets by random signatures and by
  their sources, and a match is proved only by the sign-off's equivalence
  check, which found two faults of it on release 1.3's base (record of runs
  S12 and R3).
- The flow is the team's own OpenROAD Tcl run by the router, not the
  OpenROAD-flow-scripts Makefile.

## Targets and results

The targets of the requirements are listed below against the measured
results of run S12, which timed the layout on the sign-off command's own
extraction. The interval sweep (`make intervals`) and the internal-check
bench (`make internal`, run B) are part of `make signoff`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Returns per cycle, uniform traffic | at least 1.8 | 1.842 | S12 |
| Requests per cycle, uniform traffic | at least 1.8 | 1.842 | S12 |
| Returns / requests per cycle, every queue parked (1,125 slots) | at least 1.8 | 1.842 / 1.887 | S12 |
| Requests per cycle, 2,048 queues at 568 slots, SLOT_CYCLES 2 (8 seeds) | at least 1.8 | 1.802 to 1.803 | S12 |
| Requests per cycle, 4,096 queues parked at 1,138 slots, SLOT_CYCLES 2 (8 seeds) | at least 1.8 | 1.865 to 1.875 | S12 |
| Requests per cycle, 4,096 queues parked at 2,260 slots, SLOT_CYCLES 1 (8 seeds) | at least 1.8 | 1.812 to 1.821 | S12 |
| Record written after its return | within 10 cycles | 8 cycles worst (212 judged) | B |
| Request valid after its slot comes due | within 7 cycles | 7 cycles worst (13,300 judged; and in every interval run) | B, S12 |
| Lane 1 on a bank saturated by both intake lanes (review L6) | 40% to 60% of the grants | 50%, longest wait 26 cycles | S12 |
| Core clock, setup at SS / TT / FF, func | 850 MHz, slack at least 0 | +42.1 / +296.3 / +365.8 ps | S12 |
| Hold at SS / TT / FF, func | slack at least 0 | +29.1 / +18.1 / +11.8 ps | S12 |
| Scan shift at 100 MHz, setup / hold at SS | slack at least 0 | +3044.0 / +29.1 ps | S12 |
| TNS, every mode and corner | 0 | 0 | S12 |
| SLVT share | at most 35% | 6.2% (6,244 of 100,488 cells) | S12 |
| Die and core | 1.6:1, long edge north; die at most 49,441 um2 | die 279.99 x 176.58 um (49,441 um2), core 275.67 x 172.26 um | S12 |
| Utilization at the floorplan / final | 50% starting | 53.9% (listed in signoff/pending) / 59.6% | S12 |
| Routing layers | signals to M7, M8 and M9 power | met | S12 |
| Pins | wide interfaces north in frozen order, time sync and scan west | met (234 north, 62 west) | S12 |
| Clock-pin slew at TT | at most 60 ps | 29.1 ps (sign-off), 47.3 ps at tree pins (own check) | S12 |
| Port registers from the mean clock arrival | at most 30 ps | 7.6 ps | S12 |
| Clock insertion at SS | at most 350 ps (own target) | 303.1 ps mean, 312.2 ps worst | S12 |
| Global-route overflow between macros | none | 0 | S12 |
| Router markers / DRC violations | none | 0 / 0 (85,069 markers of the rules that stock blocks also break are not judged) | S12 |
| Static IR drop, worst rail | at most 2% | 1.16% | S12 |
| Power at TT, workload run |  | 160.6 mW | S12 |
| Coverage, lines / branches | at least 90% | 99.9% / 99.8% | S12 |
| Mutants, all / control | 26 of 30, 14 of 20 | 27 of 30 / 20 of 20 | S12 |
| Cells at synthesis / placed / routed | about 50,000 | 85,786 / 96,443 / 100,488 | S12 |
| Hold buffers in the routed base | at most 2,757, half of release 1.2's 5,514 top-level names (this release's target) | 2,305 top-level names; 3,452 with those inside units, against 8,974 | S12 |

The second stepping's figures are listed below. Its other targets
(throughput, coverage, IR drop, outline, pins, layers) are met as for the
base; the record of runs S12 and R3 lists them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells added / moved | at most 300 / 1,000 | 274 / 0 (none resized or removed) | S12 |
| Frozen macros, grid, clock tree, pins, outline | unchanged | unchanged, M8, M9 and their vias included | S12 |
| Supply nets against the base, wire by wire (own check) | identical | identical | S12 |
| Setup at SS / TT / FF, func | slack at least 0 | +41.4 / +297.1 / +364.9 ps | S12 |
| Hold at SS / TT / FF, func | slack at least 0 | +29.1 / +18.1 / +11.8 ps | S12 |
| Equivalence with the resynthesized RTL, RTL comparison | proved | every register next state, output and macro input proved | S12 |
| Closed-bank cases, 32 seeds on RTL and both netlists: credit gap / credit wait / LATE_SLOTS write answered | at most 12 / 85 / 95 cycles (bench's count, section 10) | 8 / 62 / 60 cycles | S12 |
| Return under mixed late and timely wheel traffic, allocator unit bench | within 24 cycles | 8 cycles | S12 |
| Mutants, all / control | 26 of 30, 14 of 20 | 27 of 30 / 20 of 20 | S12 |
| Clock-pin slew at TT / port skew | at most 60 ps / 30 ps | 30.5 ps / 7.6 ps | S12 |
| Router markers / DRC violations | none | 0 / 0 (85,650 markers of the rules that stock blocks also break are not judged) | S12 |
| Power at TT, workload run / static IR drop, worst rail | / at most 2% | 160.7 mW / 1.16% | S12 |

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
