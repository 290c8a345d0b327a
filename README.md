# Manihiki-CCU

Manihiki-CCU is the end-to-end congestion controller of one switch ingress
pipe. It paces fabric requests for 4,096 virtual output queues (512 egress
ports by 8 classes): it takes two latency returns per cycle from the traffic
manager, keeps a moving average of fabric delay for each queue in sixteen
single-port state banks, adjusts each queue's pacing interval by AIMD against
a per-class delay target, and releases paced requests from a 1,024-slot rate
wheel held in eight two-port macros. It is one flat block, `ccu`, implemented
on ASAP7 at 850 MHz with 24 SRAM macros.

![Routed layout](doc/layout.png)

## Status

The block is **not signed off**. The full RTL with all 24 macros passes its
testbench apart from one listed case, and the current RTL has been placed,
clock-tree built, routed with no global-route overflow and no router markers,
and streamed to GDS, with setup and hold met on extracted wires. The whole
sign-off command has not yet passed on it. The open items are listed in
`signoff/pending` and below.

Closed (the whole sign-off run passed slack, power, equiv, rtl, drc, lvs,
grid, macros, placement, parasitics and corners):
- Throughput of at least 1.8 returns and 1.8 requests per cycle under uniform
  traffic, and both latency limits on uncontended operations.
- Timing at SS and FF on the routed layout, clock slew, port-register skew
  and insertion delay, global-route overflow and router markers.
- Floorplan, pin, macro, routing-layer and scan-chain targets
  (flow/check_targets.py), and the equivalence of the scanned netlist with
  the RTL in functional mode.

Open (each in `signoff/pending` with its figure):
- A fast queue among 4,095 slow scheduled queues gets one visit per wheel turn
  (review case S4 in doc/design_review.rst). The `fastqueue` run fails on it
  in RTL and gate-level simulation, and for the same reason coverage and the
  mutants cannot be measured yet, since every run must pass first.
- Static IR drop: 3.99% on VDD and 2.03% on VSS against 2%, at the wheel
  macros in the north-east (runs/signoff_first.rst). The feed sites are to
  alternate in both directions.
- The crossing check takes the time-sync input register as the first stage of
  the ts_rst_n reset crossing; the crossing entries are to be split.
- rst_n has no input buffer (electrical check), and the shift mode's crossing
  bound may match no path (exceptions check).
- Not yet reported: the whole sign-off run was stopped before routing,
  goals, faults and record reported (clocks and constrained passed). The scan
  shift simulation through every chain and the hand-off views other than GDS
  are not built yet.
- The design holds about 72,000 cells at synthesis and 89,000 placed, against
  the planned 50,000. The plan's rule corrects the planned size to the count
  (doc/plan.rst, section 3.4).

## Targets and results

The targets of the requirements are listed below against the measured
results. Run A is the testbench through the sign-off command at commit
fa5d4e5, run B the internal-check bench at commit 95148e9, and run D the
routed layout of runs/layout_channel_overflow.rst, built from the RTL of
commit a241297 with the flow of commit 4df3881 and timed on the flow's own
extraction. Run S is the whole sign-off run of runs/signoff_first.rst on
the layout of commit 88b86d3. Run C is the first routed layout (runs/layout_first_route.rst,
RTL of commit 7317b7b), whose shift-mode figures come from the sign-off
command's own extraction.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Returns per cycle, uniform traffic | at least 1.8 | 1.845 | A |
| Requests per cycle, uniform traffic | at least 1.8 | 1.841 | A |
| Record written after its return | within 10 cycles | 8 cycles worst (212 judged) | B |
| Request valid after its slot comes due | within 7 cycles | 7 cycles worst | B |
| Core clock, setup at SS, func | 850 MHz, slack at least 0 | +45.3 ps | S |
| Hold at SS / FF, func | slack at least 0 | +18.8 / +11.8 ps | S |
| Scan shift at 100 MHz, setup / hold at SS | slack at least 0 | +3,041 / +18.8 ps | S |
| SLVT share | at most 35% | 2.9% | D |
| Outline | 1.6:1, long edge north | core 275.67 x 172.26 um (1.600) | D |
| Starting utilization | 50% | 50.2% | D |
| Routing layers | signals to M7, M8 and M9 power | met | D |
| Pins | wide interfaces north in frozen order, time sync and scan west | met | D |
| Clock-pin slew at TT | at most 60 ps | 46.9 ps | D |
| Port registers from the mean clock arrival | at most 30 ps | 9.2 ps | D |
| Clock insertion at SS | at most 350 ps (own target) | 328.7 ps | D |
| Global-route overflow between macros | none | 0 | D |
| Router markers | none | 0 | D |
| Static IR drop per rail | at most 2% | VDD 3.99%, VSS 2.03% (open) | S |
| Power at TT, workload run | | 156 mW | S |
| Placed cells | about 50,000 | 89,324 | D |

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
| `make final` | Clock tree, routing, repair on the routed layout and the GDS |
| `make signoff` | Everything from a clean checkout to GDS, then the whole sign-off |

`make ci` runs the model's tests, `signoff run signoff/ccu.toml --only
lock,design,bench`, the internal-check bench, the four-state simulation, the
mutants, the flow through global placement with its constraint, macro, supply,
floorplan and scan checks, the equivalence check of that netlist against the
RTL, and `signoff run --early` on the placed design. Build results go to
`build/`, which may be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file |
| `sim/` | Behavioural models of the two macros and the clock-gate cell |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Internal-check bench, its runner and the project's own test cases |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Floorplan, macro, pin, grid, scan, placement, clock, routing and ECO scripts |
| `tools/` | Bindings of the installed tools, the synthesis script and their versions |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Specification, implementation plan, integration notes and design review |
| `runs/` | Table of runs and a record of each run that decided something |
