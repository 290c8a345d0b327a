# ============================================================================
# picture_floorplan.tcl : floorplan of a layout, without routing
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# What is drawn
# ----------------------------------------------------------------------------
# The viewer draws the pin markers of the block only for visible signal nets
# and layers, so the signal wiring is removed from the loaded copy instead.
# Cells show as outlines, without their pins and obstructions.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# State banks and wheel macros are highlighted in two colours, and each is
# labelled with its bank number.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  regexp {\\?\[(\d+)\\?\][^\[]*$} [$inst getName] -> index
  if {[$master getName] eq $::env(BANK_MACRO)} {
    set group 0
    set label "S$index"
  } else {
    set group 1
    set label "W$index"
  }
  gui::highlight_inst [$inst getName] $group
  set box [$inst getBBox]
  gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $label center white 14
}

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------
# The viewer writes no image until it has handled its pending events, and
# printing a line lets it do so.
set die [$block getDieArea]
set margin 6.0
set area [list [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu) - $margin}] \
               [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]]
puts "picture: [llength [$block getInsts]] instances, area $area"
save_image -area $area -width $::env(LAYOUT_WIDTH) $::env(LAYOUT_IMAGE)
