# ============================================================================
# shift.sdc : scan shift mode, 100 MHz from the tester
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk    -period 10000 [get_ports clk]
create_clock -name ts_clk -period 10000 [get_ports ts_clk]

set_clock_uncertainty -setup 35 [get_clocks {clk ts_clk}]
set_clock_uncertainty -hold   8 [get_clocks {clk ts_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have typical-only Liberty, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Every flop shifts, and test_mode holds the reset synchronizers open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set sync_clock [at_mean_arrival ts_clk]

# Functional ports, held while the chains shift
set inputs [get_ports {ret_valid* ret_data* enq_valid enq_data* req_ready*}]
set_input_delay {*}$core_clock -max 2500 $inputs
set_input_delay {*}$core_clock -min    0 $inputs

# Functional outputs
set outputs [get_ports {req_valid* req_data* ret_credit* enq_ready}]
set_output_delay {*}$core_clock -max 2500 $outputs
set_output_delay {*}$core_clock -min    0 $outputs

# Time sync
set_input_delay {*}$sync_clock -max 2500 [get_ports ts_time*]
set_input_delay {*}$sync_clock -min    0 [get_ports ts_time*]

# Scan ports
set scan_core_in  {}
set scan_core_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_core_in  "scan_in\[$chain\]"
  lappend scan_core_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core_clock -max 2500 [get_ports $scan_core_in]
set_input_delay  {*}$core_clock -min    0 [get_ports $scan_core_in]
set_output_delay {*}$core_clock -max 2500 [get_ports $scan_core_out]
set_output_delay {*}$core_clock -min    0 [get_ports $scan_core_out]

# Chain 15 holds the ts_clk flops alone.
set_input_delay  {*}$sync_clock -max 2500 [get_ports {scan_in[15]}]
set_input_delay  {*}$sync_clock -min    0 [get_ports {scan_in[15]}]
set_output_delay {*}$sync_clock -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$sync_clock -min    0 [get_ports {scan_out[15]}]

# Static test inputs
set_input_delay {*}$core_clock -max 2500 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min    0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The tester holds both resets released while the chains shift, so they are
# held at 1 here. A bound of one shift period on them would exceed the
# specification's longest maximum delay of 3.2 ns.
set_input_delay {*}$core_clock -max 2500 [get_ports rst_n]
set_input_delay {*}$core_clock -min    0 [get_ports rst_n]
set_input_delay {*}$sync_clock -max 2500 [get_ports ts_rst_n]
set_input_delay {*}$sync_clock -min    0 [get_ports ts_rst_n]

set_case_analysis 1 [get_ports rst_n]    ;# tester holds reset released in shift
set_case_analysis 1 [get_ports ts_rst_n] ;# tester holds reset released in shift

# ----------------------------------------------------------------------------
# Clock crossing
# ----------------------------------------------------------------------------
# With scan_en at 1 each first synchronizer stage takes its chain input, but
# the timer still checks its D pin against the ts_clk time register. The
# functional bound is kept, and the hold check is cut, because the two
# tester clocks are unrelated and the crossing goes through synchronizers.
set_max_delay 3200 -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks clk] ;# one Gray bit in flight, as in func
set_false_path -hold                     -from [get_clocks ts_clk] -to [get_clocks clk] ;# unrelated tester clocks, synchronized
