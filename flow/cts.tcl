# ============================================================================
# cts.tcl : clock trees and timing repair
# ============================================================================

source flow/load.tcl
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The macros' clock pins stay connected. The tree builder gives each of them
# a leaf buffer of its own in the register tree, at the registers' depth, so
# no separate macro tree is formed. Taking the pins off and hanging them on
# register leaves afterwards overloaded the leaves near the wheel macros
# (72 ps of clock slew at TT).
build_clock_trees

# ----------------------------------------------------------------------------
# Scan chains along the trees
# ----------------------------------------------------------------------------
source flow/scan_order.tcl

# ----------------------------------------------------------------------------
# Timing repair with the trees
# ----------------------------------------------------------------------------
# Port budgets follow the tree, so the constraints are read again once it is
# built and the wires are estimated.
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)

detailed_placement
check_placement -verbose
global_connect

write_db  $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def

set report_stage cts
source flow/report.tcl
