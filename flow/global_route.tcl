# ============================================================================
# global_route.tcl : global routes, repair on their wires
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]

set report_dir $::env(RESULTS_DIR)/reports
file mkdir $report_dir

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set tech  [[ord::get_db] getTech]
set split [[$tech findLayer $::env(ROUTING_SPLIT_LAYER)] getRoutingLevel]
set below [[$tech findRoutingLayer [expr {$split - 1}]] getName]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$below $::env(ROUTING_ADJUSTMENT_LOW)
set_global_routing_layer_adjustment $::env(ROUTING_SPLIT_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT_HIGH)

# The two rows of the bank array leave a slot of about 1.2 um between the
# macros of each column, whose only use is as a through route. Nets from one
# bank channel to the next ran along it on M2 to M4, and the ends of the
# slot overflowed by one track (run L4). The slot is closed to global routes
# on the layers that the macros block, so such nets cross over the macros on
# M6 and M7 or through the strip above the array, where tracks are free.
set bank_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MACRO)} { lappend bank_macros $inst }
}
set slots 0
foreach upper $bank_macros {
  set ub [$upper getBBox]
  foreach lower $bank_macros {
    set lb [$lower getBBox]
    if {[$lb xMin] != [$ub xMin] || [$lb yMax] >= [$ub yMin]} continue
    set dbu [$block getDbUnitsPerMicron]
    set box [list [expr {[$lb xMin] / double($dbu)}] [expr {[$lb yMax] / double($dbu)}] \
                  [expr {[$lb xMax] / double($dbu)}] [expr {[$ub yMin] / double($dbu)}]]
    set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
    for {set level $low} {$level <= $split} {incr level} {
      set_global_routing_region_adjustment $box \
        -layer [[$tech findRoutingLayer $level] getName] -adjustment 1.0
    }
    incr slots
  }
}
if {$slots != 8} {
  error "global route: found $slots slots between the bank rows, expected 8"
}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# Overflow is accepted here and judged afterwards from the report, so that a
# crowded channel is seen on the map rather than as a stopped run. No report
# is written where no edge overflows, so an old one is removed first, and the
# final congestion table in the log then shows the clean route.
file delete $report_dir/congestion.rpt $report_dir/congestion_repaired.rpt
global_route -verbose -allow_congestion \
  -congestion_iterations $::env(ROUTING_ITERATIONS) \
  -congestion_report_file $report_dir/congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global-route wires
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)

# Extraction after detailed routing adds a little to every slew, and the
# scan enable leaves ended 0.1 ps over the limit without a margin here.
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)

global_route -start_incremental
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $report_dir/congestion_repaired.rpt
check_placement -verbose
global_connect

write_db  $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def

estimate_parasitics -global_routing
set report_stage global_route
source flow/report.tcl
