# ============================================================================
# pnr_hooks.tcl : layout steps that use the router's own commands
# ============================================================================
# Sourced by flow/load.tcl in every layout session. The flow scripts call
# these procedures and keep to OpenROAD's commands otherwise.

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The skew limit stops the tree builder from spending skew on timing, and no
# clock gate is copied, so that each gate stays with its register group. The
# distance between buffers bounds the trunk wires, whose slew otherwise
# reached 70 ps at TT.
proc build_clock_trees {} {
  clock_tree_synthesis \
    -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -no_gate_clones
}

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------
proc extract_for_timing {} {
  extract_parasitics -for_timing -exact -ext_model_file $::env(RCX_RULES)
}

proc check_routed_layout {report} {
  detailed_route -check_only -output_drc $report
}

# Each round repairs on extracted wires, reroutes what changed and extracts
# again. A round that makes timing worse is taken back. Every net is priced
# exactly, since the quick reading left hold 6 ps better than the final
# extraction.
proc repair_routed_layout {} {
  repair_routed_timing \
    -rounds $::env(ECO_ROUNDS) \
    -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args [list -exact -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -or_seed $::env(ROUTE_SEED)]
}
