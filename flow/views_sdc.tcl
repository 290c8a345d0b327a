# ============================================================================
# views_sdc.tcl : constraints of one mode after the clock tree
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl

write_sdc -digits 3 $::env(VIEW_SDC_OUT)
