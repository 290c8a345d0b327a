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
base layout of run L4, which runs S11 and R2 rebuilt to the same DEF file.

## Status

This is **release 1.2**, at commit 860882a. Both steppings reach **SIGNOFF
PASS under the release bars** in run R2, which was
`make signoff SIGNOFF_FLAGS=--release` at 8 threads on a clean checkout of
that commit. It built both layouts from synthesis, ran every one of the
project's own checks, which passed on both steppings, wrote the hand-off
views and ended with the verdicts below. One target of the requirements
stays open, the starting utilization of the frozen outline (below).

| Stepping | Configuration | Verdict of run R2 (release bars) |
|---|---|---|
| Base | signoff/ccu.toml | SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, levels |
| Second (late change) | signoff/ccu_eco.toml | SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt, levels, faults |

Run R2 rebuilt both layouts to the same files as run S11, whose figures
runs/signoff.csv records, and its record check found every recorded figure
within its tolerance. The commits after 860882a change only documents and
run records. CI (`.ci/run`, which runs `make ci`) passed on a fresh clone
of commit 860882a with an empty HOME in 15 minutes.

Release 1.2 changes both steppings, and with them all views:

- Parked queues are woken at their own bank (review row S6). The sweep
  that finds a parked queue writes its record back with P clear in a cycle
  that the bank's port leaves free and hands the queue to an insert stage,
  from which two offer registers feed the wheel's insert searches, so a
  wake takes no wheel-lane operation. With all 4,096 queues parked the
  block now keeps to 1.8 requests per cycle, where release 1.1 gave 1.167.
  The rule is in the interface specification, section 6.7, its budget in
  the implementation specification, section 3.6, and the reference model
  carries it (`WakePort`).
- The wheel: offers go ahead of their lane's insert after 4 cycles, lane
  1's slot search passes over the macro of lane 0's insert of the same
  cycle, and the release pointer reads a second slot in a cycle while it
  trails (review rows W12 to W14 and W16).
- The layout: gates that feed one bank's port join its fence, the clock
  tree's leaves are larger, and the slot between the two bank rows carries
  no global routes below M5 (row W15 and the record of runs P1, P2, L1 to
  L4, S10 and S11, runs/parked_wake_rework.rst).
- The second stepping is the same late change on the new base, by the same
  script, which now picks its scan-chain entry and shares tie cells.
- The testbench gained the parked workload, interval sweeps over 8 seeds at
  SLOT_CYCLES 2 and 1 (`make intervals`), a fine interval checked against NE
  in every bank, a single-queue incast, bit flips in the state-bank model
  and intake writes that land right behind the sweep's peek of a parked
  queue; the incast run's check of a woken queue's visit now counts from
  the queue's activation. The second stepping's late run compares every
  bank with bank 0 at LATE_SLOTS 15.

The [release notes](doc/release.rst) list what the release contains, what
changed from release 1.1, its known limitations and how to rebuild every
view. The second stepping has its RTL and testbench as the base sources with
`eco/late_slots.patch`, and `make eco` makes it by script on the base's
final database (implementation specification, section 9). Its supply-only
layers (M8, M9 and their vias) are frozen in its sign-off configuration, and
`make eco-checks` compares every wire and via of its supply nets with the
base's.

Closed in run R2, on both steppings where the item applies:
- Function: the testbench's runs on RTL and on both netlists, coverage, the
  equivalence of the final netlist with the synthesized one and the RTL
  comparison (scan held off), crossings, structure, and the four-state run
  with no control output unknown after reset. The parked workload gives
  1.842 returns and 1.887 requests per cycle in the testbench, and the
  interval sweeps pass all 24 runs with at least 1.865 requests per cycle at
  1,138 slots and 1.811 at 2,260 slots of one cycle. In the second stepping
  the closed-bank cases keep every bound of section 10 over 32 seeds on RTL
  and both netlists.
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
  latency limits, the interval sweeps, the clock checks at every corner,
  the second stepping's supply grid against the base's, its late-run sweeps
  and the allocator's unit bench under mixed wheel traffic, and the hand-off
  views, each check also seen to fail on a bad input.

Open. One item is listed in `signoff/pending`, and the remaining weaknesses
are kept in the documents:
- The outline was frozen at RTL freeze for 50% starting utilization, and
  release 1.2's synthesized cells fill 54.9% of its core at the floorplan
  (51.4% in release 1.1). The die is a locked limit, so the item stands in
  `signoff/pending`.
- The interval case of 2,048 queues at 569 slots offers 1.7996 requests
  per cycle, so it cannot show 1.8 over whole intervals; it gives 1.798 to
  1.800, and its check holds it to 1.795 (run R2). The parked cases give
  1.865 to 1.875 at 1,138 slots and 1.811 to 1.819 at 2,260 slots of one
  cycle (1.8124 offered).
- A woken queue reaches the wheel up to 1,629 slots after its target (the
  specification's bound is 8,191), and a woken queue whose intake
  operations come less than 5 cycles apart holds back the other wakes of
  its bank; a bench probe saw about 11,000 cycles of such a hold.
- Mutants: 28 of 30 and 20 of 20 caught in the base, and the same in the
  second stepping (run R2). Mutant 5 (6 in the second stepping) cannot act
  at the ports. Mutant 23, the lowest bit of the wheel's insert floor,
  survives, and a reading of its logic found no effect at the ports that a
  test reaches; it has no better test. Mutants 26, control 102 and the
  second stepping's 27, which survived run S11, are caught by the checks
  added since (runs/parked_wake_rework.rst, section 8). The new check of the
  late run compares the banks with each other, so a fault that hits every
  bank alike passes it.
- The testbench's check of a woken queue's visit in the incast run
  resolves about 2 slots; a wake target moved 3 or 8 slots early was not
  seen by it (runs/parked_wake_rework.rst, section 6). The check of a
  flipped bit in bank 4 depends on timing, and the bench time given in
  design.json (32 s) is below the measured 46 s, which the new phases of
  the parking and late runs raise by about 2.5 s.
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
- The placed size is 99,907 cells against the planned 50,000; the wake
  rule added 14,429 (the implementation specification corrects the planned
  size to the count).
- Routing between the bank rows and at the mouth of the second bank channel
  is tight: global routing overflowed by one track there in runs L1 and L4
  before the fence rule and the closed slot.
- The late change's tap finder matches nets by random signatures and by
  their sources. A match is proved only by the sign-off's equivalence check,
  which found three faults of it in run S11 (runs/parked_wake_rework.rst,
  section 7).
- The flow is the team's own OpenROAD Tcl run by the router, not the
  OpenROAD-flow-scripts Makefile.

## Targets and results

The targets of the requirements are listed below against the measured
results of run R2, which timed the layout on the sign-off command's own
extraction, and whose layouts and figures equal those of run S11, which
recorded them. The interval sweep (`make intervals`) and the
internal-check bench (`make internal`, run B) are part of `make signoff`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Returns per cycle, uniform traffic | at least 1.8 | 1.842 | R2 |
| Requests per cycle, uniform traffic | at least 1.8 | 1.842 | R2 |
| Returns / requests per cycle, every queue parked (1,125 slots) | at least 1.8 | 1.842 / 1.887 | R2 |
| Requests per cycle, 4,096 queues parked at 1,138 slots, SLOT_CYCLES 2 (8 seeds) | at least 1.8 | 1.865 to 1.875 | R2 |
| Requests per cycle, 4,096 queues parked at 2,260 slots, SLOT_CYCLES 1 (8 seeds) | at least 1.8 | 1.811 to 1.819 | R2 |
| Record written after its return | within 10 cycles | 8 cycles worst (212 judged) | B |
| Request valid after its slot comes due | within 7 cycles | 7 cycles worst (13,300 judged; and in every interval run) | B, R2 |
| Lane 1 on a bank saturated by both intake lanes (review L6) | 40% to 60% of the grants | 50%, longest wait 26 cycles | R2 |
| Core clock, setup at SS / TT / FF, func | 850 MHz, slack at least 0 | +63.6 / +260.3 / +340.2 ps | R2 |
| Hold at SS / TT / FF, func | slack at least 0 | +30.6 / +19.4 / +12.5 ps | R2 |
| Scan shift at 100 MHz, setup / hold at SS | slack at least 0 | +3040.8 / +30.6 ps | R2 |
| TNS, every mode and corner | 0 | 0 | R2 |
| SLVT share | at most 35% | 4.5% (5,007 of 110,279 cells) | R2 |
| Die and core | 1.6:1, long edge north; die at most 49,441 um2 | die 279.99 x 176.58 um (49,441 um2), core 275.67 x 172.26 um | R2 |
| Utilization at the floorplan / final | 50% starting | 54.9% (listed in signoff/pending) / 61.5% | R2 |
| Routing layers | signals to M7, M8 and M9 power | met | R2 |
| Pins | wide interfaces north in frozen order, time sync and scan west | met (234 north, 62 west) | R2 |
| Clock-pin slew at TT | at most 60 ps | 24.2 ps (sign-off), 49.9 ps at tree pins (own check) | R2 |
| Port registers from the mean clock arrival | at most 30 ps | 9.5 ps | R2 |
| Clock insertion at SS | at most 350 ps (own target) | 300.3 ps mean, 324.1 ps worst | R2 |
| Global-route overflow between macros | none | 0 | R2 |
| Router markers / DRC violations | none | 0 / 0 (86,205 markers of the rules that stock blocks also break are not judged) | R2 |
| Static IR drop, worst rail | at most 2% | 1.16% | R2 |
| Power at TT, workload run |  | 161.4 mW | R2 |
| Coverage, lines / branches | at least 90% | 99.9% / 99.8% | R2 |
| Mutants, all / control | 26 of 30, 14 of 20 | 28 of 30 / 20 of 20 | R2 |
| Cells at synthesis / placed / routed | about 50,000 | 90,585 / 99,907 / 110,279 | R2 |

The second stepping's figures are listed below. Its other targets
(throughput, coverage, IR drop, outline, pins, layers) are met as for the
base; the record of runs S10, S11, R1 and R2 lists them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells added / moved | at most 300 / 1,000 | 270 / 0 (none resized or removed) | R2 |
| Frozen macros, grid, clock tree, pins, outline | unchanged | unchanged, M8, M9 and their vias included | R2 |
| Supply nets against the base, wire by wire (own check) | identical | identical | R2 |
| Setup at SS / TT / FF, func | slack at least 0 | +58.9 / +261.4 / +340.2 ps | R2 |
| Hold at SS / TT / FF, func | slack at least 0 | +31.8 / +19.4 / +12.5 ps | R2 |
| Equivalence with the resynthesized RTL, RTL comparison | proved | every register next state, output and macro input proved | R2 |
| Closed-bank cases, 32 seeds on RTL and both netlists: credit gap / credit wait / LATE_SLOTS write answered | at most 12 / 85 / 95 cycles (bench's count, section 10) | 8 / 62 / 60 cycles | R2 |
| Return under mixed late and timely wheel traffic, allocator unit bench | within 24 cycles | 8 cycles | R2 |
| Mutants, all / control | 26 of 30, 14 of 20 | 28 of 30 / 20 of 20 | R2 |
| Clock-pin slew at TT / port skew | at most 60 ps / 30 ps | 26.1 ps / 9.6 ps | R2 |
| Router markers / DRC violations | none | 0 / 0 (86,320 markers of the rules that stock blocks also break are not judged) | R2 |
| Power at TT, workload run / static IR drop, worst rail | / at most 2% | 161.5 mW / 1.16% | R2 |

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
