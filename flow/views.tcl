# ============================================================================
# views.tcl : abstract, netlists and parasitics of the final layout
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
set views  $::env(VIEWS_DIR)
set design $::env(DESIGN)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Fillers and taps have no function and are left out of the plain netlist.
# The netlist with supply pins keeps them for LVS at the top level.
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_pg.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit's extraction rules hold a single process model, so one SPEF serves
# every corner.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$design.spef

# ----------------------------------------------------------------------------
# Abstract read back
# ----------------------------------------------------------------------------
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "views: $views/$design.lef has no macro $design"
}
set microns [expr {double([[$master getLib] getDbUnitsPerMicron])}]
puts [format "views: abstract %s %.2f x %.2f um, %d pins" $design \
  [expr {[$master getWidth] / $microns}] [expr {[$master getHeight] / $microns}] [llength [$master getMTerms]]]
