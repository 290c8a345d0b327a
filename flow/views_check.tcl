# ============================================================================
# views_check.tcl : hand-off views read back by the timer
# ============================================================================

set views  $::env(VIEWS_DIR)
set design $::env(DESIGN)

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
puts "views: netlist $design, [llength [get_cells *]] instances, [llength [get_ports *]] ports"

# Outputs that drive no load (the carry outputs of some adders) have no wire
# and are listed as unannotated too. They are passed over.
read_spef $views/$design.spef
report_parasitic_annotation -report_unannotated > $views/check_parasitics.txt
set report [open $views/check_parasitics.txt]
set listed {}
foreach line [split [read $report] \n] {
  if {[string trim $line] ne "" && ![string match Found* $line]} {
    lappend listed [string trim $line]
  }
}
close $report
set wired {}
foreach name $listed {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && [llength [get_pins -of_objects $net]] > 1} {
    lappend wired $name
  }
}
if {[llength $wired]} {
  error "views: [llength $wired] drivers with a load have no parasitics, among them [lrange $wired 0 4]"
}
puts "views: parasitics on every driver with a load ([llength $listed] unloaded outputs passed over)"

foreach mode {func shift} {
  read_sdc $views/${design}_$mode.sdc
  puts "views: constraints $mode, clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
}

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
foreach corner {SS TT FF} {
  read_liberty $views/${design}_$corner.lib
  set cell [get_lib_cells ${design}_$corner/$design]
  if {[llength $cell] != 1} {
    error "views: ${design}_$corner.lib has no cell $design"
  }
  puts "views: timing model $corner, [llength [get_lib_pins ${design}_$corner/$design/*]] pins"
}
