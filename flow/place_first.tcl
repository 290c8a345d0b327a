# ============================================================================
# place_first.tcl : first global placement, then scan stitching
# ============================================================================

source flow/load.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# scan_en is held constant in the constraints. Its tree is built after the
# chains, so repair must not buffer it here.
set_dont_touch [get_nets scan_en]

source flow/fences.tcl

global_placement -timing_driven -routability_driven \
  -routability_target_rc_metric $::env(PLACE_ROUTE_DEMAND) -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

source flow/scan_stitch.tcl
source flow/scan_enable.tcl
global_connect

write_db  $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
