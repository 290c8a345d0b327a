# ============================================================================
# floorplan.tcl : outline, macros, pins, taps, grid and scan flops
# ============================================================================

source flow/load.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_w     [expr {[$site getWidth]  / double($dbu)}]
set row_h      [expr {[$site getHeight] / double($dbu)}]
set margin     $::env(CORE_MARGIN)
set util       [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect     $::env(CORE_ASPECT)
set needed     [expr {($cell_area + $macro_area) / $util}]

if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
  set core_w $::env(CORE_WIDTH)
  set core_h $::env(CORE_HEIGHT)
  set origin "frozen"
} else {
  set core_h [expr {ceil(sqrt($needed / $aspect) / $row_h) * $row_h}]
  set core_w [expr {ceil($core_h * $aspect / $site_w) * $site_w}]
  set origin "derived"
}
set die_w [expr {$core_w + 2 * $margin}]
set die_h [expr {$core_h + 2 * $margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]]
source $::env(MAKE_TRACKS)

set outline [open $::env(RESULTS_DIR)/outline.txt w]
puts $outline [format "Outline (%s)" $origin]
puts $outline [format "  standard cells     %10.1f um2" $cell_area]
puts $outline [format "  macros             %10.1f um2" $macro_area]
puts $outline [format "  core needed        %10.1f um2   (cells + macros) / %.2f" $needed $util]
puts $outline [format "  core height        %10.3f um    sqrt(core / %.2f), %d rows of %.3f" $core_h $aspect [expr {round($core_h / $row_h)}] $row_h]
puts $outline [format "  core width         %10.3f um    %.2f x height, %d sites of %.3f" $core_w $aspect [expr {round($core_w / $site_w)}] $site_w]
puts $outline [format "  core area          %10.1f um2" [expr {$core_w * $core_h}]]
puts $outline [format "  utilization        %10.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]
puts $outline [format "  die                %10.3f x %.3f um, margin %.2f" $die_w $die_h $margin]
close $outline

# ----------------------------------------------------------------------------
# Macros and pins
# ----------------------------------------------------------------------------
source flow/macros.tcl
source flow/pins.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source flow/pdn.tcl

write_db  $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
