# ============================================================================
# macros.tcl : state bank array and wheel pairs
# ============================================================================

set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macros by master, ordered by the index in their instance name
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp {\\?\[(\d+)\\?\][^\[]*$} [$inst getName] -> index]} {
      error "no index in macro name [$inst getName]"
    }
    lappend found [list $index $inst]
  }
  return [lsort -integer -index 0 $found]
}

# Lower-left corners go up to the next site and row.
proc on_grid {value origin step} {
  expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

# West edges of the facing pairs from x0 on: each pair is a mirrored macro,
# the channel and an upright macro, and the next pair abuts its back.
proc pair_columns {x0 width channel pairs origin step} {
  set columns {}
  set x $x0
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set west [on_grid $x $origin $step]
    set east [on_grid [expr {$west + $width + $channel}] $origin $step]
    lappend columns $west $east
    set x [expr {$east + $width}]
  }
  return $columns
}

proc place_on_grid {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# State banks
# ----------------------------------------------------------------------------
# Banks 4c to 4c+3 surround channel c. Pins are on the west edge of the
# upright macro, so the west macro of a pair is mirrored to face the channel.
set banks    [macros_of $block fakeram_256x64]
set bank_w   16.72
set bank_h   42.0
set bank_columns [pair_columns $core_x0 $bank_w $::env(BANK_CHANNEL) 4 $core_x0 $site_w]
set rows     [list $core_y0 [on_grid [expr {$core_y0 + $bank_h}] $core_y0 $row_h]]
set bank_top [expr {[lindex $rows 1] + $bank_h}]

foreach entry $banks {
  lassign $entry index inst
  set column [expr {2 * ($index / 4) + $index % 2}]
  set row    [expr {$index % 4 < 2 ? 1 : 0}]
  set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
  place_on_grid $inst [lindex $bank_columns $column] [lindex $rows $row] $orient
}

# ----------------------------------------------------------------------------
# Wheel macros
# ----------------------------------------------------------------------------
# Four facing pairs, flush with the east edge of the core, with room above
# them for the wheel lanes and the request output under the req_* pins.
set wheels   [macros_of $block fakeregfile_128x64]
set wheel_w  8.36
set wheel_h  33.6
set channel  $::env(WHEEL_CHANNEL)
set wheel_x0 [expr {$core_x1 - 4 * (2 * $wheel_w + $channel) - 0.2}]
set columns  [pair_columns $wheel_x0 $wheel_w $channel 4 $core_x0 $site_w]
set wheel_y  [expr {$core_y1 - $::env(WHEEL_TOP_MARGIN) - $wheel_h}]
set wheel_y  [expr {$core_y0 + floor(($wheel_y - $core_y0) / $row_h) * $row_h}]
set wheel_x0 [lindex $columns 0]
if {$wheel_y < $bank_top + 2 * $::env(MACRO_HALO)} {
  error "macros: the wheel row at y = $wheel_y does not clear the bank array, which ends at $bank_top"
}

foreach entry $wheels {
  lassign $entry index inst
  set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
  place_on_grid $inst [lindex $columns $index] $wheel_y $orient
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# The strip between the bank array and the wheel row is a macro gap. Only the
# mouths of the bank channels are left open in it, since bank port logic may
# spill out of them. Its other parts get a soft blockage.
set bank_x1 [expr {[lindex $bank_columns end] + $bank_w}]
set open_from [expr {min($wheel_x0, $bank_x1)}]
set pieces {}
foreach {west east} $bank_columns {
  set mouth_x0 [expr {$west + $bank_w}]
  if {$mouth_x0 > $open_from} {
    lappend pieces $open_from $mouth_x0
  }
  set open_from [expr {max($open_from, $east)}]
}
lappend pieces $open_from $bank_x1

foreach {x0 x1} $pieces {
  if {$x1 - $x0 < 1.0 || $x0 < $wheel_x0 - 1e-6} continue
  set gap [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($bank_top * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($wheel_y * $dbu)}]]
  $gap setSoft
}
