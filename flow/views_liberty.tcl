# ============================================================================
# views_liberty.tcl : timing model of one corner
# ============================================================================

# One corner a session, because with several loaded the model of a fast
# corner takes the clock-to-output delay of the slow one.
set ::clock_tree_built 1
source flow/load.tcl
set views  $::env(VIEWS_DIR)
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)

read_spef $views/$design.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
