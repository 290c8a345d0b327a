# ============================================================================
# synth.tcl : synthesis of the ccu netlist at SS
# ============================================================================
# Run as: gatesyn tools/synth.tcl, with the settings of tools/tools.mk in the
# environment.

set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT comes first, so that it gives the units and the flops. SLVT is mixed
# in where timing needs it, and the macros come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
flow_source $::env(SET_RC_TCL)

set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers keep their RTL names and polarity, so that the equivalence check
# and the sign-off RTL comparison pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ts_rst_n}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The units stay modules of their own, so that cells can be counted by unit
# at synthesis and again after placement.
set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
link_design
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_results                    > $out_dir/results.txt
report_estimate                   > $out_dir/estimate.txt
report_checks -path_count 20      > $out_dir/paths.txt
report_cell_usage                 > $out_dir/cell_usage.txt
write_netlist $out_dir/$::env(DESIGN).v
