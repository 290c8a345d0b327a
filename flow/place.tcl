# ============================================================================
# place.tcl : timing-driven placement with the stitched chains
# ============================================================================

source flow/load.tcl
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -timing_driven -routability_driven \
  -routability_target_rc_metric $::env(PLACE_ROUTE_DEMAND) -incremental -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Every switching port gets a buffer of its own, so that its pin sees one
# known load. Constant ports and clocks are left out.
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# buffer_ports passes over rst_n, which then meets the reset synchronizer
# and the test bypass directly. Either reset left unbuffered gets one here.
foreach port_name {rst_n ts_rst_n} {
  set loads [[$block findNet $port_name] getITerms]
  set master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] != 1 || [$master getName] ne $::env(PORT_BUFFER)} {
    insert_buffer -net $port_name -buffer_cell $::env(PORT_BUFFER) -buffer_name input_$port_name
  }
}

estimate_parasitics -placement
repair_design

# Buffer trees built during global placement no longer fit where the fenced
# port registers ended up, so setup is repaired once on ideal clocks.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
global_connect

# The density limits over the wheel channels have served global placement.
# Legalization and the placement check take every blockage that is not soft
# as a hard one, so the limits are removed first.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

detailed_placement
optimize_mirroring
check_placement -verbose

# The channel fences have served once the placement is legal. They are
# removed so that clock and repair buffers may enter the channels, which the
# tree builder otherwise leaves to leaf buffers at the channel mouths.
foreach region [$block getRegions] {
  if {![string match bank_fence_* [$region getName]]} continue
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

write_db  $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v

source flow/report.tcl
