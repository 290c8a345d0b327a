# ============================================================================
# eco.tcl : last timing repair on the routed layout
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Extracted timing before repair
# ----------------------------------------------------------------------------
extract_for_timing
read_sdc $::env(SDC_FILE)
set report_stage route
source flow/report.tcl

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# The scan enable tree was planned on the first placement and is kept under
# dont_touch, and the functional constraints hold scan_en at 0, so no repair
# has seen its nets. As the flops moved, some leaves came to drive 85 fF
# (430 ps of slew at SS). For these rounds the case is lifted and the port's
# paths are left untimed, so that only the slew and load of its nets are
# repaired in addition.
unset_dont_touch [get_cells scan_en_*]
unset_dont_touch [get_nets scan_en*]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

repair_routed_layout

unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
check_routed_layout $::env(RESULTS_DIR)/reports/eco_drc.rpt
global_connect

write_db  $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def

extract_for_timing
set report_stage eco
source flow/report.tcl
