# ============================================================================
# scan_order.tcl : chains stitched again in clock tree order
# ============================================================================

# A shift link between two clock leaves sees their skew and the derate on
# every tree cell that the two paths do not share, which at FF takes about
# 30 ps from a link that has about 12 ps to spare. Once the trees are built,
# the chains are therefore stitched again, so that the registers of a leaf
# follow each other. Bands, ports and chain lengths stay as in the first
# stitch.

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Vertical tracks are the scarce ones in the macro channels, so the walk
# pays three times as much for a step north or south as for one east or west.
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + 3 * abs([lindex $a 1] - [lindex $b 1])}
}

# Register groups of the clock leaves, depth first. Among the loads of a
# net the nearest to the last group comes next, so the walk moves on to the
# neighbouring branch at each return.
proc tree_groups {net point_name} {
  upvar $point_name point
  set registers {}
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      lappend registers $inst
    } elseif {![$master isBlock] && ![regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
      lappend items [list [centre $inst] $inst]
    }
  }
  if {[llength $registers]} {
    set sum_x 0
    set sum_y 0
    foreach inst $registers {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $registers]
    lappend items [list [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] {}]
  }

  set groups {}
  while {[llength $items]} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $items]} {incr index} {
      set gap [distance $point [lindex $items $index 0]]
      if {$best_distance < 0 || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
    }
    lassign [lindex $items $best] location inst
    set items [lreplace $items $best $best]

    if {$inst eq ""} {
      lappend groups $registers
      set point $location
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend groups {*}[tree_groups [$iterm getNet] point]
      }
    }
  }
  return $groups
}

# Path through one group from the register nearest to where the chain
# stands, towards the next group: nearest neighbours first, then shortened
# by reversing sections of it.
proc group_path {registers entry target} {
  set points {}
  foreach inst $registers {
    lappend points [list [centre $inst] $inst]
  }

  set path {}
  set point $entry
  while {[llength $points]} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $points]} {incr index} {
      set gap [distance $point [lindex $points $index 0]]
      if {$best_distance < 0 || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
    }
    lappend path [lindex $points $best]
    set point [lindex $points $best 0]
    set points [lreplace $points $best $best]
  }

  set count [llength $path]
  for {set pass 0} {$pass < 8} {incr pass} {
    set improved 0
    for {set first 1} {$first < $count - 1} {incr first} {
      for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
        set before [lindex $path [expr {$first - 1}] 0]
        set after  [expr {$last + 1 < $count ? [lindex $path [expr {$last + 1}] 0] : $target}]
        set old [expr {[distance $before [lindex $path $first 0]] + [distance [lindex $path $last 0] $after]}]
        set new [expr {[distance $before [lindex $path $last 0]] + [distance [lindex $path $first 0] $after]}]
        if {$new < $old} {
          set path [concat [lrange $path 0 [expr {$first - 1}]] \
                           [lreverse [lrange $path $first $last]] \
                           [lrange $path [expr {$last + 1}] end]]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return [lmap entry $path { lindex $entry 1 }]
}

proc group_centre {registers} {
  set sum_x 0
  set sum_y 0
  foreach inst $registers {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
}

proc tree_order {net start} {
  set point $start
  set groups [tree_groups $net point]
  set order {}
  set point $start
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set target $point
    if {$index + 1 < [llength $groups]} {
      set target [group_centre [lindex $groups [expr {$index + 1}]]]
    }
    set path [group_path [lindex $groups $index] $point $target]
    lappend order {*}$path
    set point [centre [lindex $path end]]
  }
  return $order
}

# A synchronizer's second stage follows its first, as in the first stitch.
proc keep_units {order} {
  set firsts  [dict create]
  set seconds [dict create]
  foreach inst $order {
    if {[regexp {^(.*)\.stage1(\$.*)?$} [$inst getName] -> prefix]} {
      dict set firsts $prefix $inst
    } elseif {[regexp {^(.*)\.stage2(\$.*)?$} [$inst getName] -> prefix]} {
      dict set seconds $prefix $inst
    }
  }
  set result {}
  foreach inst $order {
    if {[regexp {^(.*)\.stage2(\$.*)?$} [$inst getName] -> prefix] && [dict exists $firsts $prefix]} continue
    lappend result $inst
    if {[regexp {^(.*)\.stage1(\$.*)?$} [$inst getName] -> prefix] && [dict exists $seconds $prefix]} {
      lappend result [dict get $seconds $prefix]
    }
  }
  return $result
}

# ----------------------------------------------------------------------------
# Register order
# ----------------------------------------------------------------------------
set scan_cells 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_cells }
}

set core   [[$block getCoreArea] xMin]
set point  [list $core [[$block getCoreArea] yMax]]
set groups [tree_groups [[$block findBTerm clk] getNet] point]
set sync_order [keep_units [tree_order [[$block findBTerm ts_clk] getNet] $point]]

set group_of [dict create]
set core_cells {}
set index 0
foreach group $groups {
  foreach inst $group {
    dict set group_of $inst $index
    lappend core_cells $inst
  }
  incr index
}
if {[llength $core_cells] + [llength $sync_order] != $scan_cells} {
  error "scan order: [expr {[llength $core_cells] + [llength $sync_order]}] of $scan_cells scan cells lie under the clock trees"
}

# A second stage goes with its first, which alone is placed in a band.
set firsts  [dict create]
set seconds [dict create]
foreach inst $core_cells {
  if {[regexp {^(.*)\.stage1(\$.*)?$} [$inst getName] -> prefix]} { dict set firsts $prefix 1 }
}
set leaders {}
foreach inst $core_cells {
  if {[regexp {^(.*)\.stage2(\$.*)?$} [$inst getName] -> prefix] && [dict exists $firsts $prefix]} {
    dict set seconds $prefix $inst
  } else {
    lappend leaders $inst
  }
}

proc second_of {inst} {
  if {[regexp {^(.*)\.stage1(\$.*)?$} [$inst getName] -> prefix] && [dict exists $::seconds $prefix]} {
    return [dict get $::seconds $prefix]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Bands and leaves
# ----------------------------------------------------------------------------
# As in the first stitch, each core chain takes one band of the die by cell
# count and runs east through the upper half of its band and back west
# through the lower half, so that both of its ends lie near the scan pins on
# the west edge. Within a band the registers of one clock leaf follow each
# other, so that only the steps from one leaf to the next see skew.
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set per_chain   [expr {double([llength $core_cells]) / $core_chains}]
set keyed [lsort -integer -decreasing -index 1 [lmap inst $leaders { concat [centre $inst] [list $inst] }]]

set bands {}
set band {}
set filled 0
foreach entry $keyed {
  set inst [lindex $entry 2]
  lappend band $inst
  incr filled [expr {[second_of $inst] eq "" ? 1 : 2}]
  if {$filled >= ([llength $bands] + 1) * $per_chain && [llength $bands] < $core_chains - 1} {
    lappend bands $band
    set band {}
  }
}
lappend bands $band

proc band_order {band} {
  set pieces [dict create]
  foreach inst $band {
    dict lappend pieces [dict get $::group_of $inst] $inst
  }
  set keyed {}
  dict for {group registers} $pieces {
    lappend keyed [concat [group_centre $registers] [list $registers]]
  }
  set keyed [lsort -integer -decreasing -index 1 $keyed]

  set half  [expr {[llength $band] / 2}]
  set count 0
  set upper {}
  set lower {}
  foreach entry $keyed {
    if {$count < $half} {
      lappend upper $entry
    } else {
      lappend lower $entry
    }
    incr count [llength [lindex $entry 2]]
  }
  set pieces [concat [lsort -integer -index 0 $upper] [lsort -integer -decreasing -index 0 $lower]]

  set west  [[$::block getCoreArea] xMin]
  set point [list $west [lindex $pieces 0 1]]
  set order {}
  for {set index 0} {$index < [llength $pieces]} {incr index} {
    if {$index + 1 < [llength $pieces]} {
      set target [lrange [lindex $pieces [expr {$index + 1}]] 0 1]
    } else {
      set target [list $west [lindex $pieces end 1]]
    }
    set path [group_path [lindex $pieces $index 2] $point $target]
    foreach inst $path {
      lappend order $inst
      set second [second_of $inst]
      if {$second ne ""} { lappend order $second }
    }
    set point [centre [lindex $path end]]
  }
  return $order
}

set chains {}
foreach band $bands {
  lappend chains [band_order $band]
}
lappend chains $sync_order

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
# The net that reaches the first scan input of each chain, behind the port
# buffer, and the pin on the way to scan_out that the last register drives
proc chain_head {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "SI"} { return $net }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  error "scan order: scan_in\[$index\] reaches no scan input"
}

proc chain_tail {index} {
  set net [[$::block findBTerm "scan_out\[$index\]"] getNet]
  set load NULL
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {$load eq "NULL"} break
      return $load
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
    set load [$inst findITerm A]
    set net [$load getNet]
  }
  error "scan order: scan_out\[$index\] is not reached from a scan register through a buffer"
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set heads {}
set tails {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend heads [chain_head $chain]
  lappend tails [chain_tail $chain]
}

set old_drivers {}
foreach inst [concat {*}$chains] {
  set iterm [$inst findITerm SI]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { lappend old_drivers [$other getInst] }
    }
    $iterm disconnect
  }
}

for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set previous [lindex $heads $chain]
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set tail [lindex $tails $chain]
  $tail disconnect
  $tail connect $previous
  puts [format "scan order: chain %2d  %5d cells" $chain [llength [lindex $chains $chain]]]
}

# Buffers and inverters that fed scan inputs alone are left without loads.
set removed 0
while {[llength $old_drivers]} {
  set inst [lindex $old_drivers 0]
  set old_drivers [lrange $old_drivers 1 end]
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
  set input [[$inst findITerm A] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  }
  if {$output ne "NULL"} { odb::dbNet_destroy $output }
  odb::dbInst_destroy $inst
  incr removed
  if {$input ne "NULL"} {
    foreach other [$input getITerms] {
      if {[$other isOutputSignal]} { lappend old_drivers [$other getInst] }
    }
  }
}
puts "scan order: $removed buffers and inverters of the old links removed"
