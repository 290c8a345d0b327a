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
base layout of run S7 below.

## Status

This is **release 1.0**, at commit 2cbe038. Both steppings are **signed
off** under the release bars: run S7, `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit, rebuilt both
layouts from synthesis at 8 threads and ended with the verdicts below, and
every one of the project's own checks passed, with the listed misses below. The
[release notes](doc/release.rst) list what the release contains, its known
limitations and how to rebuild every view.

| Stepping | Configuration | Verdict of run S7 |
|---|---|---|
| Base | signoff/ccu.toml | SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, levels |
| Second (late change) | signoff/ccu_eco.toml | SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt, levels, faults |

The figures that the sign-off command compares at a release
(runs/signoff.csv) were written by run S6, a whole sign-off run with
`--record` of the same layouts: the base on commit a414c78 and the second
stepping on commit afbd11c, whose sources, constraints and flow are those of
the release. CI (`.ci/run`, which runs `make ci`) passed on a fresh clone of commit
2cbe038 with an empty HOME in 14 minutes, coverage included.

Release 1.0 differs from the signed-off run S5 in one RTL change after the
freeze and the floorplan change that followed it:

- Intake lane 1 could wait without limit behind lane 0 on a saturated bank
  (review row L6). A register bit per bank now gives lane 1 its turn on a
  bank that lane 0 took from it, so a saturated bank alternates between the
  lanes (interface specification, sections 7 and 9; implementation
  specification, section 5.1). The change was reviewed against the
  specification before the signed-off layout was built (design review,
  section 5).
- The global route of the rebuilt base left one gcell edge one track over
  capacity at the mouth of a bank channel. Placement is now
  routability-driven at a demand target of 0.9, and the bank channels are
  25.2 um wide instead of 24 um (runs R1 to R9).
- In the second stepping a bank closed by a late release ends lane 1's turn
  on it, as the change's layout gates the intake requests that the turn
  reads (design review, row T8).

The second stepping (the late change, LATE_SLOTS in RATE_CTRL[15:12]) has
its RTL and testbench as the base sources with `eco/late_slots.patch`, and
`make eco` makes it by script on the base's final database (implementation
specification, section 9). On the release base it adds 272 cells and moves
or resizes none. Its supply-only layers (M8, M9 and their vias) are frozen
in its sign-off configuration, and `make eco-checks` compares every wire and
via of its supply nets with the base's.

Closed in run S7:
- Function: all 12 testbench runs on RTL and on both netlists from four
  start states, coverage (99.7% of lines, 99.5% of branches), mutants (27 of
  30 and 20 of 20), equivalence with the RTL (scan held off), the RTL
  comparison, crossings, structure, and the four-state run with no control
  output unknown after reset. The same for the second stepping with its 12
  runs. The incast with parked queues (review row S8) wakes every parked
  queue, whose next visit comes at most 866 slots after its target in the
  base and 526 in the second stepping.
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
  supply grid against the base's, and the hand-off views (GDS, LEF,
  netlists, SPEF, Liberty for SS, TT and FF, SDC for both modes), each check
  also seen to fail on a bad input.

Open. Three runs of the internal-check bench are listed misses in
`signoff/pending`, with their figures, and the remaining weaknesses are
kept in the documents:
- Review row S6: with all 4,096 queues at 1,138 slots every visit parks its
  queue, and wakes are offered at most one every two cycles, so the block
  gives 1.167 requests per cycle against 1.8 (run B2). At 569 slots it gives
  1.799.
- Review rows L2 and T8, second stepping: with LATE_SLOTS 0, 32 fast queues
  in one bank and returns for that bank on both lanes, closing the bank ends
  lane 1's turn, lane 0 takes every open cycle and lane 1 gets no credit for
  190 cycles and more at two cycles per slot (over 2,192 cycles at one).
  Holding the turns while a bank is closed needs about 34 cells, against
  the 28 left of the change's 300-cell budget.
- Mutant 22 of the base survives: it changes only the order of requests
  within a slot, which the specification leaves free. Mutants 4 and 10
  cannot act at the ports (run M1 gives the reasons). The second stepping
  keeps these three and mutant 2, a bank bit of the change's own pick,
  which no bench run catches since the closed-bank case runs only in the
  internal bench (26 of 30).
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
results of run S7, which timed the layout on the sign-off command's own
extraction. Run B is the internal-check bench of the same run (`make
internal`, part of `make signoff`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Returns per cycle, uniform traffic | at least 1.8 | 1.845 | S7 |
| Requests per cycle, uniform traffic | at least 1.8 | 1.842 | S7 |
| Record written after its return | within 10 cycles | 8 cycles worst (302 judged) | B |
| Request valid after its slot comes due | within 7 cycles | 7 cycles worst (12,619 judged; 8 cycles three times in the listed run of review row S6) | B |
| Lane 1 on a bank saturated by both intake lanes (review L6) | 40% to 60% of the grants | 50%, longest wait 26 cycles | S7 |
| Core clock, setup at SS / TT / FF, func | 850 MHz, slack at least 0 | +54.2 / +272.7 / +350.1 ps | S7 |
| Hold at SS / TT / FF, func | slack at least 0 | +34.6 / +19.1 / +12.2 ps | S7 |
| Scan shift at 100 MHz, setup / hold at SS | slack at least 0 | +3,041 / +34.6 ps | S7 |
| TNS, every mode and corner | 0 | 0 | S7 |
| SLVT share | at most 35% | 3.7% | S7 |
| Die and core | 1.6:1, long edge north; die at most 49,441 um2 | die 279.99 x 176.58 um (49,441 um2), core 275.67 x 172.26 um | S7 |
| Utilization at the floorplan / final | 50% starting | 51.4% / 57.0% | S7 |
| Routing layers | signals to M7, M8 and M9 power | met | S7 |
| Pins | wide interfaces north in frozen order, time sync and scan west | met (234 north, 62 west) | S7 |
| Clock-pin slew at TT | at most 60 ps | 25.4 ps (sign-off), 29.4 ps at tree pins (own check) | S7 |
| Port registers from the mean clock arrival | at most 30 ps | 4.9 ps | S7 |
| Clock insertion at SS | at most 350 ps (own target) | 281.1 ps mean, 294.0 ps worst | S7 |
| Global-route overflow between macros | none | 0 | S7 |
| Router markers / DRC violations | none | 0 / 0 (85,759 markers of the 15 rules that stock blocks also break are not judged) | S7 |
| Static IR drop VDD / VSS | at most 2% | 1.05% / 1.16% | S7 |
| Power at TT, workload run | | 158.7 mW | S7 |
| Coverage, lines / branches | at least 90% | 99.7% / 99.5% | S7 |
| Mutants, all / control | 26 of 30, 14 of 20 | 27 of 30 / 20 of 20 | S7 |
| Cells at synthesis / placed / routed | about 50,000 | 77,542 / 85,669 / 91,528 | S7 |

The second stepping's figures are listed below. Its other targets
(throughput, coverage, IR drop, outline, pins, layers) are met as for the
base; the record of run S7 lists them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells added / moved | at most 300 / 1,000 | 272 / 0 (none resized or removed) | S7 |
| Frozen macros, grid, clock tree, pins, outline | unchanged | unchanged, M8, M9 and their vias included; the 24 new registers are the only new clock sinks | S7 |
| Supply nets against the base, wire by wire (own check) | identical | identical | S7 |
| Setup at SS / TT / FF, func | slack at least 0 | +52.8 / +272.4 / +349.7 ps | S7 |
| Hold at SS / TT / FF, func | slack at least 0 | +34.6 / +19.1 / +12.2 ps | S7 |
| Equivalence with the resynthesized RTL | proved | every register next state, output and macro input proved | S7 |
| Mutants, all / control | 26 of 30, 14 of 20 | 26 of 30 / 20 of 20 | S7 |
| Clock-pin slew at TT / port skew | at most 60 ps / 30 ps | 29.3 ps / 4.9 ps | S7 |
| Router markers / DRC violations | none | 0 / 0 | S7 |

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
its patched sources (`make eco-bench`), the flow through global placement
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
grid against the base's, wire by wire (flow/check_grid.py), and each of these
checks on a bad input. Build results go to `build/`, which may be a link to a cache folder.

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
