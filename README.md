# Manihiki-CCU

Manihiki-CCU is the end-to-end congestion controller of one switch ingress
pipe. It paces fabric requests for 4,096 virtual output queues (512 egress
ports by 8 classes): it takes two latency returns per cycle from the traffic
manager, keeps a moving average of fabric delay for each queue in sixteen
single-port state banks, adjusts each queue's pacing interval by AIMD against
a per-class delay target, and releases paced requests from a 1,024-slot rate
wheel held in eight two-port macros. Queues whose next visit lies more than
1,023 slots ahead are parked off the wheel and woken by a sweep of the state
banks. It is one flat block, `ccu`, implemented on ASAP7 at 850 MHz with 24
SRAM macros.

![Floorplan of the final layout](doc/layout.png)

The picture is the floorplan of the final base layout with the routing left
out. The sixteen state banks (S0 to S15, green) stand in two rows along the
south edge and the eight rate-wheel macros (W0 to W7, yellow) in one row
above them, each pair facing across a channel. Standard cells are drawn as
grey outlines, and the markers on the north and west edges are the pins. It
was drawn by `make picture-floorplan` (flow/picture_floorplan.tcl) from the
base layout of run S7, which run S9 rebuilt to the same file.

## Status

This is **release 1.1**, at commit 47e1494. Both steppings are **signed
off** under the release bars: run S9, `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit, rebuilt both
layouts from synthesis at 8 threads and ended with the verdicts below, and
every one of the project's own checks passed, with the listed miss below.
The [release notes](doc/release.rst) list what the release contains, what
changed from release 1.0, its known limitations and how to rebuild every
view.

| Stepping | Configuration | Verdict of run S9 |
|---|---|---|
| Base | signoff/ccu.toml | SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, levels |
| Second (late change) | signoff/ccu_eco.toml | SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt, levels, faults |

The figures that the sign-off command compares at a release
(runs/signoff.csv) were written by runs of their own with `--record`: run S6
for the base (commit a414c78, whose sources, constraints and flow are those
of the release) and run S8 for the second stepping (commit 17e7f5f, the
release's RTL and layout scripts with the testbench before its last check).
Run S9 took 74 minutes. Its base DEF (build/flow/6_final.def) is the same
file as release 1.0's (SHA-256 930eec3c...d513), its base GDS the same
layout (flow/gds_same.py; the file differs only in its date), and its base
views other than the GDS and the second stepping's abstract and constraints
are the same files as release 1.0's. CI (`.ci/run`, which runs `make ci`) passed on a fresh
clone of commit 47e1494 with an empty HOME in 12 minutes. The commits after
47e1494 change only documents and run records, and add flow/gds_same.py,
which made the GDS comparison.

Release 1.1 changes only the second stepping, and with it only the second
stepping's views:

- Release 1.0 withheld the intake requests of a bank that a late wheel
  entry closed. Closing therefore ended lane 1's turn, and wheel write-backs
  could take the one open cycle in four, so at LATE_SLOTS 0 with many fast
  queues in one bank lane 1 got no credit for 190 cycles and more, and at
  SLOT_CYCLES 1 the credit link stopped and a write of LATE_SLOTS behind the
  returns was never answered (review rows L2 and T8).
- A late wheel entry now marks its bank. A marked bank takes intake
  operations in phase 0 and wheel operations in phases 2 and 3 only, whose
  accesses never meet, and the intake requests that the turn reads are left
  alone. A mark lasts to the end of its group of phases, so that late and
  timely wheel operations mixed on one bank cannot shut intake out (review
  row U3, found by a reading of the change before its sign-off build). The
  rule and its bounds are in the interface specification, section 10, their
  derivation in the implementation specification, section 9.3, and the
  reference model carries the rule (`MarkedBank`).
- The closed-bank cases run in the second stepping's testbench, on RTL and
  both netlists, and `make signoff` sweeps the late run over 32 seeds on
  each. The change adds 269 cells (272 before) and moves none.

The second stepping has its RTL and testbench as the base sources with
`eco/late_slots.patch`, and `make eco` makes it by script on the base's
final database (implementation specification, section 9). Its supply-only
layers (M8, M9 and their vias) are frozen in its sign-off configuration, and
`make eco-checks` compares every wire and via of its supply nets with the
base's.

Closed in run S9:
- Function: all 12 testbench runs on RTL and on both netlists from four
  start states, coverage, mutants, equivalence with the RTL (scan held
  off), the RTL comparison, crossings, structure, and the four-state run
  with no control output unknown after reset, for both steppings. In the
  second stepping the closed-bank cases keep every bound of section 10 over
  32 seeds on RTL and both netlists (worst credit gap 8 cycles against 12,
  credit wait 62 against 85, LATE_SLOTS write answered after 60 cycles
  against 95).
- Timing in both modes at SS, TT and FF on extracted parasitics, clock slew,
  port skew and insertion, constraints, exceptions (each with its reason)
  and electrical limits.
- Layout: placement, macros, grid, routing, DRC, LVS (macros as black
  boxes), parasitics, static IR drop, power and the outline goal; global
  routing with no overflow and no router markers. For the second stepping
  also the frozen check against the base layout (ports, pins, outline,
  placement, clock tree and the supply-only layers) and its goals of at most
  300 cells added and 1,000 moved.
- Own checks on the final layouts: floorplan, pins, macros, chains, layers,
  utilization and SLVT share, the scan shift through all 16 chains, both
  latency limits, the clock checks at every corner, the second stepping's
  supply grid against the base's, its late-run sweeps and the allocator's
  unit bench under mixed wheel traffic, and the hand-off views (GDS, LEF,
  netlists, SPEF, Liberty for SS, TT and FF, SDC for both modes), each check
  also seen to fail on a bad input.

Open. One run of the internal-check bench is a listed miss in
`signoff/pending`, with its figures, and the remaining weaknesses are kept
in the documents:
- Review row S6: with all 4,096 queues at 1,138 slots every visit parks its
  queue, and wakes are offered at most one every two cycles, so the block
  gives 1.167 requests per cycle against 1.8 (run B2). At 569 slots it gives
  1.799.
- Mutant 22 of the base survives: it changes only the order of requests
  within a slot, which the specification leaves free. Mutants 4 and 10
  cannot act at the ports (run M1 gives the reasons). The second stepping
  keeps these three as its mutants 5, 10 and 22, and its mutant 24, a bank
  that marks itself in phases 3 and 1, survives as well: it costs only the
  wheel's grants, for which no floor could be derived (runs E16 to E21 and
  S8, 26 of 30). Mutant 2 of release 1.0, a bank bit of the change's pick,
  is now caught.
- Second stepping, review rows U4, U5 and U15: a late release gains nothing
  against returns of its own queue; lane 0's bounds on a marked bank hold
  only while lane 1 has no older operation for another bank; and the
  closed-bank sweep gives the same figures on every seed, with no peek in
  those banks (the model's search covers the peeks).
- The late run's CNT_DEFER limit rests on the returns' random choice of
  queue (fewer than one false failure in 1,000 runs), and the base's incast
  run with parked queues waits 6,144 cycles for a sweep pass, the
  specification's old figure, against a worst case of 6,656.
- The macros have typical-only timing views, so paths through them, and the
  macros' power and IR drop, are estimates.
- The placed size is about 91,500 cells against the planned 50,000 (the
  implementation specification corrects the planned size to the count).
- The mouth of the second bank channel is at its routing limit: a 26.4 um
  channel left one edge one track over (run R9).
- The flow is the team's own OpenROAD Tcl run by the router, not the
  OpenROAD-flow-scripts Makefile.

## Targets and results

The targets of the requirements are listed below against the measured
results of run S9, which timed the layout on the sign-off command's own
extraction. Run B is the internal-check bench of the same run (`make
internal`, part of `make signoff`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Returns per cycle, uniform traffic | at least 1.8 | 1.845 | S9 |
| Requests per cycle, uniform traffic | at least 1.8 | 1.842 | S9 |
| Record written after its return | within 10 cycles | 8 cycles worst (302 judged) | B |
| Request valid after its slot comes due | within 7 cycles | 7 cycles worst (12,619 judged; 8 cycles three times in the listed run of review row S6) | B |
| Lane 1 on a bank saturated by both intake lanes (review L6) | 40% to 60% of the grants | 50%, longest wait 26 cycles | S9 |
| Core clock, setup at SS / TT / FF, func | 850 MHz, slack at least 0 | +54.2 / +272.7 / +350.1 ps | S9 |
| Hold at SS / TT / FF, func | slack at least 0 | +34.6 / +19.1 / +12.2 ps | S9 |
| Scan shift at 100 MHz, setup / hold at SS | slack at least 0 | +3,041 / +34.6 ps | S9 |
| TNS, every mode and corner | 0 | 0 | S9 |
| SLVT share | at most 35% | 3.7% | S9 |
| Die and core | 1.6:1, long edge north; die at most 49,441 um2 | die 279.99 x 176.58 um (49,441 um2), core 275.67 x 172.26 um | S9 |
| Utilization at the floorplan / final | 50% starting | 51.4% / 57.0% | S9 |
| Routing layers | signals to M7, M8 and M9 power | met | S9 |
| Pins | wide interfaces north in frozen order, time sync and scan west | met (234 north, 62 west) | S9 |
| Clock-pin slew at TT | at most 60 ps | 25.4 ps (sign-off), 29.4 ps at tree pins (own check) | S9 |
| Port registers from the mean clock arrival | at most 30 ps | 4.9 ps | S9 |
| Clock insertion at SS | at most 350 ps (own target) | 281.1 ps mean, 294.0 ps worst | S9 |
| Global-route overflow between macros | none | 0 | S9 |
| Router markers / DRC violations | none | 0 / 0 (85,759 markers of the 15 rules that stock blocks also break are not judged) | S9 |
| Static IR drop VDD / VSS | at most 2% | 1.05% / 1.16% | S9 |
| Power at TT, workload run | | 158.7 mW | S9 |
| Coverage, lines / branches | at least 90% | 99.7% / 99.5% | S9 |
| Mutants, all / control | 26 of 30, 14 of 20 | 27 of 30 / 20 of 20 | S9 |
| Cells at synthesis / placed / routed | about 50,000 | 77,542 / 85,669 / 91,528 | S9 |

The second stepping's figures are listed below. Its other targets
(throughput, coverage, IR drop, outline, pins, layers) are met as for the
base; the record of runs E16 to E21, S8 and S9 lists them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells added / moved | at most 300 / 1,000 | 269 / 0 (none resized or removed) | S9 |
| Frozen macros, grid, clock tree, pins, outline | unchanged | unchanged, M8, M9 and their vias included; the 26 new registers are the only new clock sinks | S9 |
| Supply nets against the base, wire by wire (own check) | identical | identical | S9 |
| Setup at SS / TT / FF, func | slack at least 0 | +47.1 / +271.7 / +349.4 ps | S9 |
| Hold at SS / TT / FF, func | slack at least 0 | +34.6 / +19.1 / +12.2 ps | S9 |
| Equivalence with the resynthesized RTL | proved | every register next state, output and macro input proved | S9 |
| Closed-bank cases, 32 seeds on RTL and both netlists: credit gap / credit wait / LATE_SLOTS write answered | at most 12 / 85 / 95 cycles (bench's count, section 10) | 8 / 62 / 60 cycles | S9 |
| Return under mixed late and timely wheel traffic, allocator unit bench | within 24 cycles | 8 cycles | S9 |
| Mutants, all / control | 26 of 30, 14 of 20 | 26 of 30 / 20 of 20 | S9 |
| Clock-pin slew at TT / port skew | at most 60 ps / 30 ps | 27.2 ps / 4.9 ps | S9 |
| Router markers / DRC violations | none | 0 / 0 (86,095 markers of the 15 rules that stock blocks also break are not judged) | S9 |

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
| `make place` | Synthesis, floorplan, scan insertion and placement |
| `make final` | Clock tree, routing, repair on the routed layout, the GDS and the clock checks |
| `make views` | Hand-off views of the final layout: GDS, LEF, netlists, SPEF, Liberty per corner, SDC per mode |
| `make eco` | Second stepping: patched sources, their synthesis for the equivalence check, the change on the final layout, its GDS and clock checks |
| `make eco-checks`, `make eco-views` | The project's own checks and the hand-off views of the second stepping |
| `make signoff` | From a clean checkout to GDS at 8 threads, the project's own checks, the views and the whole sign-off, for the base stepping and then the second |

`make ci` runs the model's tests, `signoff run signoff/ccu.toml --only
lock,design,bench`, the internal-check bench, the four-state simulation, the
mutants, the coverage check (`make coverage`), the second stepping's bench on
its patched sources (`make eco-bench`), the allocator's unit bench under mixed
late and timely wheel traffic (`make eco-late-starve`), the flow through global placement
with its constraint, macro, supply, floorplan and scan checks, the
equivalence check of that netlist against the RTL, `signoff run --early` on
the placed design, and the pin-order, SLVT and channel-overflow checks on
inputs that must fail them. `make signoff` adds
the checks that the sign-off command does not make: utilization, SLVT share,
pin sides and order, macros, chains and layers on the final layout
(flow/check_targets.py), the four-state run, both latency limits (internal
bench), the scan shift simulation through every chain on the final netlist,
channel overflow at the global-route gate, insertion, port skew and clock
slew at every corner (flow/clock_check.tcl), the second stepping's supply
grid against the base's, wire by wire (flow/check_grid.py), the second
stepping's late run over 32 seeds on its RTL in the internal bench and on
both netlists in the testbench (`make eco-late-sweep eco-late-sweep-netlists`,
flow/netlist_bench.py), and each of these checks on a bad input. Build results go to `build/`, which may be a link to a cache folder.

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
