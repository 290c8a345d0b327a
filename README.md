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
grey outlines, and the markers on the north and west edges are the pins.
It was drawn by `make picture-floorplan` (flow/picture_floorplan.tcl) from
the layout that `make final THREADS=4` built from commit 72cf4e4, which has
the 92,018 routed cells of run S2.

## Status

Both steppings are **signed off**. Run S5, `make signoff` from a clean
checkout of commit f2fb1bd, rebuilt the base layout from synthesis, made the
late change on it by script, and ended with SIGNOFF PASS at both levels and
every one of the project's own checks passed (runs/signoff_fourth.rst):

| Stepping | Configuration | Verdict |
|---|---|---|
| Base | signoff/ccu.toml | SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, levels |
| Second (late change) | signoff/ccu_eco.toml | SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt, levels, faults |

Later commits change only the documents, the run records and the CI rule of
the second stepping's bench. CI (`.ci/run`) passed on a fresh clone of
commit 740c383 with an empty HOME in 16 minutes.

The base layout is the one of runs S2 and S4, as the flow repeats exactly at
a fixed thread count, and the base figures in the table below are S2's,
which S5 matched. The RTL is frozen at the outline given below
(doc/plan.rst, section 5.1). Later RTL changes need a reason from a report,
a review or a failing test.

The second stepping (the late change, LATE_SLOTS in RATE_CTRL[15:12]) has
its RTL and testbench as the base sources with `eco/late_slots.patch`, and
`make eco` makes it by script on the base's final database (doc/plan.rst,
section 9). Its layout, run E14 (runs/eco_late_change.rst), added 271 cells,
moved and resized none, and routed with no router violation; its figures
are given in the second table below.

Closed in runs S2, S4 and S5:
- Function: all 11 testbench runs on RTL and on both netlists from four
  start states, coverage (99.7% of lines, 99.5% of branches), mutants,
  equivalence with the RTL (scan held off), the RTL comparison, crossings,
  structure, and the four-state run with no control output unknown after
  reset. The same for the second stepping with its 12 runs.
- Timing in both modes at SS, TT and FF on extracted parasitics, clock slew,
  port skew and insertion, constraints, exceptions (each with its reason)
  and electrical limits.
- Layout: placement, macros, grid, routing, DRC, LVS (macros as black
  boxes), parasitics, static IR drop and power; global routing with no
  overflow between the macros and no router markers. For the second
  stepping also the frozen check against the base layout (only its 24 new
  registers are new clock sinks) and its goals of at most 300 cells added
  and 1,000 moved.
- Own checks on the final layouts: floorplan, pins, macros, chains, layers,
  utilization and SLVT share, the scan shift through all 16 chains, both
  latency limits, the clock checks at every corner, and the hand-off views
  (GDS, LEF, netlists, SPEF, Liberty for SS, TT and FF, SDC for both modes),
  each check also seen to fail on a bad input.

Open (no row is left in `signoff/pending`):
- Weaknesses kept in the documents: three mutants of the base survive (27
  of 30 caught in run M1, whose record runs/bench_mutants.rst gives the
  reasons), the throughput of many queues at 569 and 1,138 slots is not
  measured (review row S6), an incast with parked queues is not run (S8),
  the macros have typical-only timing views so paths through them are
  estimates, and the placed size is about 92,000 cells against the planned
  50,000 (the plan corrects the planned size to the count, doc/plan.rst
  section 3.4).
- Second stepping: review findings L2 (the all-fast-queues case) and L6
  (intake lane 1 behind lane 0 on one saturated bank, base) are not run
  (doc/design_review.rst, section 4). Its mutants run in `make signoff`
  only, not in CI.
- The flow is the team's own OpenROAD Tcl run by the router, not the
  OpenROAD-flow-scripts Makefile.

## Targets and results

The targets of the requirements are listed below against the measured
results. Run S2 is `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit eeda6d7, whose RTL, constraints and flow are those of
the later commits too; its layout was rebuilt from synthesis at 8 threads,
and the sign-off command timed it on its own extraction. Run B is the
internal-check bench of the same commit (`make internal`, part of run S2).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Returns per cycle, uniform traffic | at least 1.8 | 1.843 | S2 |
| Requests per cycle, uniform traffic | at least 1.8 | 1.842 | S2 |
| Record written after its return | within 10 cycles | 8 cycles worst (212 judged) | B |
| Request valid after its slot comes due | within 7 cycles | 7 cycles worst | B |
| Fast queue among 4,095 slow ones (review S4) | one request per 16 cycles | 8 requests in 130 cycles | S2 |
| Core clock, setup at SS / TT / FF, func | 850 MHz, slack at least 0 | +59.0 / +278.9 / +353.6 ps | S2 |
| Hold at SS / TT / FF, func | slack at least 0 | +31.7 / +20.5 / +12.3 ps | S2 |
| Scan shift at 100 MHz, setup / hold at SS | slack at least 0 | +3,037 / +31.7 ps | S2 |
| TNS, every mode and corner | 0 | 0 | S2 |
| SLVT share | at most 35% | 6.2% | S2 |
| Die and core | 1.6:1, long edge north | die 279.99 x 176.58 um, core 275.67 x 172.26 um | S2 |
| Utilization at the floorplan / final | 50% starting | 51.2% / 56.8% | S2 |
| Routing layers | signals to M7, M8 and M9 power | met | S2 |
| Pins | wide interfaces north in frozen order, time sync and scan west | met | S2 |
| Clock-pin slew at TT | at most 60 ps | 30.2 ps (sign-off), 49.5 ps at tree pins (own check) | S2 |
| Port registers from the mean clock arrival | at most 30 ps | 7.2 ps | S2 |
| Clock insertion at SS | at most 350 ps (own target) | 301.1 ps mean, 314.4 ps worst | S2 |
| Global-route overflow between macros | none | 0 | S2 |
| Router markers / DRC violations | none | 0 / 0 | S2 |
| Static IR drop VDD / VSS | at most 2% | 1.05% / 1.16% | S2 |
| Power at TT, workload run | | 158.1 mW | S2 |
| Coverage, lines / branches | at least 90% | 99.7% / 99.5% | S2 |
| Mutants, all / control | 26 of 30, 14 of 20 | 27 of 30 / 20 of 20 | M1 |
| Cells at synthesis / placed / routed | about 50,000 | 76,832 / 85,558 / 92,018 | S2 |

The second stepping's figures come from run S5 (`make signoff` from a clean
checkout of commit f2fb1bd), whose layout is run E14, made by
`flow/eco_late.tcl` on the base layout of S2. Its other targets (throughput,
coverage, IR drop, outline, pins, layers) are met as for the base; runs/signoff_fourth.rst lists them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells added / moved | at most 300 / 1,000 | 271 / 0 (none resized or removed) | S5 |
| Frozen macros, grid, clock tree, pins, outline | unchanged | unchanged; the 24 new registers are the only new clock sinks | S5 |
| Setup at SS / TT / FF, func | slack at least 0 | +25.6 / +278.6 / +353.6 ps | S5 |
| Hold at SS / TT / FF, func | slack at least 0 | +31.6 / +19.4 / +11.7 ps | S5 |
| Equivalence with the resynthesized RTL | proved | every register next state, output and macro input proved | S5 |
| Mutants, all / control | 26 of 30, 14 of 20 | 26 of 30 / 20 of 20 | S5 |
| Clock-pin slew at TT / port skew | at most 60 ps / 30 ps | 44.0 ps / 6.8 ps | S5 |
| Router markers / DRC violations | none | 0 / 0 | S5 |

## Building and testing

The block builds from this checkout with the installed tools: the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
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
