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
repair_routed_layout
check_routed_layout $::env(RESULTS_DIR)/reports/eco_drc.rpt
global_connect

write_db  $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def

extract_for_timing
set report_stage eco
source flow/report.tcl
