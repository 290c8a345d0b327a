# ============================================================================
# func.sdc : functional mode, 850 MHz core
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk    -period 1176.47 [get_ports clk]
create_clock -name ts_clk -period 3200.00 [get_ports ts_clk]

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
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set sync_clock [at_mean_arrival ts_clk]

# Return and enqueue interfaces
set inputs [get_ports {ret_valid* ret_data* enq_valid enq_data* req_ready*}]
set_input_delay {*}$core_clock -max 530 $inputs
set_input_delay {*}$core_clock -min   0 $inputs

# Request interface and handshake outputs
set outputs [get_ports {req_valid* req_data* ret_credit* enq_ready}]
set_output_delay {*}$core_clock -max 470 $outputs
set_output_delay {*}$core_clock -min   0 $outputs

# Time sync
set_input_delay {*}$sync_clock -max 1600 [get_ports ts_time*]
set_input_delay {*}$sync_clock -min    0 [get_ports ts_time*]

# Scan ports, held to the same budgets as the functional ones
set scan_core_in  {}
set scan_core_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_core_in  "scan_in\[$chain\]"
  lappend scan_core_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core_clock -max 530 [get_ports $scan_core_in]
set_input_delay  {*}$core_clock -min   0 [get_ports $scan_core_in]
set_output_delay {*}$core_clock -max 470 [get_ports $scan_core_out]
set_output_delay {*}$core_clock -min   0 [get_ports $scan_core_out]

# Chain 15 holds the ts_clk flops alone.
set_input_delay  {*}$sync_clock -max 530 [get_ports {scan_in[15]}]
set_input_delay  {*}$sync_clock -min   0 [get_ports {scan_in[15]}]
set_output_delay {*}$sync_clock -max 470 [get_ports {scan_out[15]}]
set_output_delay {*}$sync_clock -min   0 [get_ports {scan_out[15]}]

# Static test inputs
set_input_delay {*}$core_clock -max 530 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min   0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asynchronous at the pins. Beside the port budget they are
# bounded to one period of their own clock, so that a release reaches both
# synchronizer flops in one cycle. Their hold check is cut because the
# synchronizer absorbs it.
set_input_delay {*}$core_clock -max 530 [get_ports rst_n]
set_input_delay {*}$core_clock -min   0 [get_ports rst_n]
set_input_delay {*}$sync_clock -max 530 [get_ports ts_rst_n]
set_input_delay {*}$sync_clock -min   0 [get_ports ts_rst_n]

set_max_delay 1176.47 -ignore_clock_latency -from [get_ports rst_n]    ;# release within one clk cycle
set_false_path -hold                        -from [get_ports rst_n]    ;# synchronizer absorbs hold
set_max_delay 3200.00 -ignore_clock_latency -from [get_ports ts_rst_n] ;# release within one ts_clk cycle
set_false_path -hold                        -from [get_ports ts_rst_n] ;# synchronizer absorbs hold

# ----------------------------------------------------------------------------
# Clock crossing
# ----------------------------------------------------------------------------
# The Gray time and ts_running reach clk only through two-stage synchronizers.
# One ts_clk period bounds the skew between bits, so that at most one Gray bit
# is in flight, and the hold check is meaningless between unrelated clocks.
set_max_delay 3200 -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks clk] ;# one Gray bit in flight
set_false_path -hold                     -from [get_clocks ts_clk] -to [get_clocks clk] ;# unrelated clocks, synchronized
