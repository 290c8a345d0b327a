# ============================================================================
# pins.tcl : north interfaces and west control pins
# ============================================================================

set die    [$block getDieArea]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Bits of a bus port, lowest first
proc bits_of {block name} {
  set found {}
  foreach bterm [$block getBTerms] {
    set term [$bterm getName]
    if {$term eq $name} {
      lappend found [list 0 $term]
    } elseif {[regexp {^(.+)\[(\d+)\]$} $term -> base bit] && $base eq $name} {
      lappend found [list $bit $term]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

# Handshake pins lane by lane, valid first, then the data from bit 0
proc interface_order {block prefix handshakes data} {
  set lanes [llength [bits_of $block ${prefix}_[lindex $handshakes 0]]]
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach name $handshakes {
      lappend order [lindex [bits_of $block ${prefix}_$name] $lane]
    }
  }
  return [concat $order [bits_of $block ${prefix}_$data]]
}

# Evenly spread along one edge, each on the nearest track of its layer
proc spread {block names layer_name from to fixed vertical} {
  set dbu   [$block getDbUnitsPerMicron]
  set layer [[[$block getDataBase] getTech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set step  [expr {($to - $from) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    set along [expr {round(($from + $index * $step) * $dbu)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $along) < abs($best - $along)} { set best $track }
    }
    set along [expr {$best / double($dbu)}]
    set location [expr {$vertical ? [list $along $fixed] : [list $fixed $along]}]
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    incr index
  }
}

# ----------------------------------------------------------------------------
# North edge, in the traffic manager's order
# ----------------------------------------------------------------------------
set north [concat \
  [interface_order $block enq {valid ready}  data] \
  [interface_order $block ret {valid credit} data] \
  [interface_order $block req {valid ready}  data]]
spread $block $north $::env(IO_PLACER_V) [expr {$core_x0 + 2.0}] [expr {$core_x1 - 2.0}] $die_y1 1

# ----------------------------------------------------------------------------
# West edge, above the bank array
# ----------------------------------------------------------------------------
set west [concat \
  [bits_of $block ts_clk] [bits_of $block ts_rst_n] [bits_of $block ts_time] \
  [bits_of $block clk] [bits_of $block rst_n] \
  [bits_of $block scan_en] [bits_of $block scan_in] [bits_of $block scan_out] \
  [bits_of $block test_mode]]
spread $block $west $::env(IO_PLACER_H) [expr {$core_y1 - 2.0}] [expr {$bank_top + 4.0}] 0.0 0

set placed [llength [concat $north $west]]
if {$placed != [llength [$block getBTerms]]} {
  error "pins: $placed of [llength [$block getBTerms]] ports have a place"
}
