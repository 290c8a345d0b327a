# Manihiki-CCU: limits from the specification

kind = "block"
kit = "asap7"
cells = 100000                       # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2                      # static drop per rail

[routing]
top_layer = "M7"                     # signals and clocks on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 2.5        # each state bank
macro_mw.fakeregfile_128x64 = 1.5    # each rate-wheel macro

[timing]
max_delay_ns = 3.2                   # Gray time crossing: one ts_clk period

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.17647                  # 850 MHz
uncertainty_ns = [0.008, 0.035]      # hold, setup

[[timing.clock]]
name = "ts_clk"
modes = ["func"]
period_ns = 3.2                      # 312.5 MHz time sync
uncertainty_ns = [0.008, 0.035]

# Clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                     # 100 MHz
uncertainty_ns = [0.008, 0.035]

# Ports, functional mode
[[timing.port]]
name = ["ts_*"]
modes = ["func"]
input_ns = [0.0, 1.6]                # half the ts_clk period outside
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.530]              # return and enqueue inputs
output_ns = [0.0, 0.470]             # request outputs; the traffic manager abuts
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Ports, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput under uniform traffic, from the workload run
[[goal]]
figure = "bench_returns_per_cycle"
min = 1.8

[[goal]]
figure = "bench_requests_per_cycle"
min = 1.8

# Outline frozen at RTL freeze: 279.99 x 176.58 um die, 50% starting
# utilization of the 1.6:1 core
[[goal]]
figure = "die_area_um2"
max = 49441
