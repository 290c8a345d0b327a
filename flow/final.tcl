# ============================================================================
# final.tcl : filler cells, checks and hand-off views
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]
set stem  [file rootname $::env(STAGE_OUT)]

set report_dir $::env(RESULTS_DIR)/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------
# Decap cells carry M1 shapes that can meet the routed wires, so only plain
# fillers are placed after routing.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_routed_layout $report_dir/final_drc.rpt
check_antennas -report_file $report_dir/final_antenna.rpt

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $::env(STAGE_OUT)
write_def     $stem.def
write_verilog $stem.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef

read_spef $stem.spef
set report_stage final
source flow/report.tcl
