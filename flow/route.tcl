# ============================================================================
# route.tcl : detailed routing and antennas
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]

set report_dir $::env(RESULTS_DIR)/reports
file mkdir $report_dir

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $::env(ROUTE_SEED) \
  -output_drc $report_dir/route_drc.rpt \
  -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The technology LEF of the kit states no antenna rules, so this normally
# finds nothing. It is kept so that a changed LEF is not passed unchecked.
check_antennas -report_file $report_dir/antenna.rpt

global_connect

write_db  $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
