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

# Where a track of the layer above crossed a macro pin, the router entered
# the pin by a via whose M4 shape broke spacing to the macro's supply rail
# next to it (wheel macros, hundreds of M4 markers). A macro is therefore
# moved east by whole sites until no such track crosses its pins, so that
# they are entered along M4. Pin spans are offsets from the macro's edge.
proc clear_of_tracks {x span step} {
  global via_track_origin via_track_pitch dbu
  lassign $span low high
  for {set tries 0} {$tries < 16} {incr tries} {
    set from [expr {round(($x + $low) * $dbu)}]
    set to   [expr {round(($x + $high) * $dbu)}]
    set next [expr {$via_track_origin + int(ceil(($from - $via_track_origin) / double($via_track_pitch))) * $via_track_pitch}]
    if {$next > $to} { return $x }
    set x [expr {$x + $step}]
  }
  error "macros: no site near x = $x keeps the pins clear of the tracks above"
}

# West edges of the facing pairs from x0 on: each pair is a mirrored macro,
# the channel and an upright macro, and the next pair stands back to back
# with it. The macro widths are no multiple of the site, so backs that
# nearly touch would leave a sliver of 0.02 um between their obstructions,
# which breaks metal spacing. A gap of at least MACRO_BACK_GAP is kept instead.
proc pair_columns {x0 width channel pairs origin step west_span east_span} {
  set columns {}
  set x $x0
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set west [clear_of_tracks [on_grid $x $origin $step] $west_span $step]
    set east [on_grid [expr {$west + $width + $channel}] $origin $step]
    set east [clear_of_tracks $east $east_span $step]
    lappend columns $west $east
    set x [expr {$east + $width + $::env(MACRO_BACK_GAP)}]
  }
  return $columns
}

# Span of the signal pins along x, upright and mirrored
proc pin_spans {master dbu} {
  set low  ""
  set high ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    set low  [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
    set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
  }
  set width [$master getWidth]
  list [list [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]] \
       [list [expr {($width - $high) / double($dbu)}] [expr {($width - $low) / double($dbu)}]]
}

proc lcm {a b} {
  set x $a
  set y $b
  while {$y} { lassign [list $y [expr {$x % $y}]] x y }
  expr {$a / $x * $b}
}

proc place_on_grid {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Macro pins lie on M4 and are reached along its tracks only, so macros move
# in steps of both the row height and the M4 pitch (2.16 um). The bottom row
# of the core is such a step.
set tech       [[$block getDataBase] getTech]
set pin_layer  [$tech findLayer $::env(MACRO_PIN_LAYER)]
set pin_tracks [[$block findTrackGrid $pin_layer] getGridY]
set pin_pitch  [expr {[lindex $pin_tracks 1] - [lindex $pin_tracks 0]}]
set macro_step [expr {[lcm [expr {round($row_h * $dbu)}] $pin_pitch] / double($dbu)}]

set via_layer  [$tech findRoutingLayer [expr {[$pin_layer getRoutingLevel] + 1}]]
set via_tracks [[$block findTrackGrid $via_layer] getGridX]
set via_track_origin [lindex $via_tracks 0]
set via_track_pitch  [expr {[lindex $via_tracks 1] - [lindex $via_tracks 0]}]

# ----------------------------------------------------------------------------
# State banks
# ----------------------------------------------------------------------------
# Banks 4c to 4c+3 surround channel c. Pins are on the west edge of the
# upright macro, so the west macro of a pair is mirrored to face the channel.
set banks    [macros_of $block fakeram_256x64]
set bank_w   16.72
set bank_h   42.0
lassign [pin_spans [[lindex $banks 0 1] getMaster] $dbu] bank_upright bank_mirrored
set bank_columns [pair_columns $core_x0 $bank_w $::env(BANK_CHANNEL) 4 $core_x0 $site_w $bank_mirrored $bank_upright]
set rows     [list $core_y0 [on_grid [expr {$core_y0 + $bank_h}] $core_y0 $macro_step]]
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
# Four facing pairs at the east edge of the core (less room for rounding to
# sites, the back gaps and the moves off the tracks), with room above them
# for the wheel lanes and the request output under the req_* pins.
set wheels   [macros_of $block fakeregfile_128x64]
set wheel_w  8.36
set wheel_h  33.6
set channel  $::env(WHEEL_CHANNEL)
set slack_x  [expr {3 * $::env(MACRO_BACK_GAP) + 40 * $site_w}]
set wheel_x0 [expr {$core_x1 - 4 * (2 * $wheel_w + $channel) - $slack_x}]
lassign [pin_spans [[lindex $wheels 0 1] getMaster] $dbu] wheel_upright wheel_mirrored
set columns  [pair_columns $wheel_x0 $wheel_w $channel 4 $core_x0 $site_w $wheel_mirrored $wheel_upright]
set wheel_y  [expr {$core_y1 - $::env(WHEEL_TOP_MARGIN) - $wheel_h}]
set wheel_y  [expr {$core_y0 + floor(($wheel_y - $core_y0) / $macro_step) * $macro_step}]
set wheel_x0 [lindex $columns 0]
if {[lindex $columns end] + $wheel_w > $core_x1} {
  error "macros: the wheel row ends at [expr {[lindex $columns end] + $wheel_w}], past the core at $core_x1"
}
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

# Timing-driven placement filled the wheel channels to the target density
# with wheel logic that has no pin on these macros, and the nets between it
# and the logic north and south of the row overflowed the channel ends. The
# channels are held to a lower density to leave their tracks to the pins.
foreach {west east} $columns {
  set gap [odb::dbBlockage_create $block \
    [expr {round(($west + $wheel_w) * $dbu)}] [expr {round($wheel_y * $dbu)}] \
    [expr {round($east * $dbu)}] [expr {round(($wheel_y + $wheel_h) * $dbu)}]]
  $gap setMaxDensity $::env(WHEEL_CHANNEL_DENSITY)
}

# South of the wheel row the wheel logic has only the column east of the
# bank array, and its nets to the logic north of the array's top edge cross
# that column where it is narrowest, just above the edge. Held to a lower
# density there, the gates leave more of M3 to those nets.
set gap [odb::dbBlockage_create $block \
  [expr {round($bank_x1 * $dbu)}] [expr {round(($bank_top - $::env(EAST_NECK_DEPTH)) * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($wheel_y * $dbu)}]]
$gap setMaxDensity $::env(EAST_NECK_DENSITY)
