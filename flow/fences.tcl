# ============================================================================
# fences.tcl : bank port registers held beside their macros
# ============================================================================

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# A channel is the gap between the facing pin edges of a bank pair. Each
# bank's port registers are fenced into the part of its channel beside the
# bank, and the two banks facing each other there share the fence. A single
# fence per channel let the placer pull the lower banks' registers up to the
# channel mouth, and the wires back down to their pins overflowed the
# channel.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MACRO)} { lappend banks $inst }
}

set lowest [tcl::mathfunc::min {*}[lmap inst $banks { [$inst getBBox] yMin }]]
set top    [tcl::mathfunc::max {*}[lmap inst $banks { [$inst getBBox] yMax }]]
set row    [lsort -integer -index 0 [lmap inst $banks {
  set box [$inst getBBox]
  expr {[$box yMin] == $lowest ? [list [$box xMin] [$box xMax]] : [continue]}
}]]

set channels {}
foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
  if {[lindex $right 0] - [lindex $left 1] > $dbu} {
    lappend channels [list [lindex $left 1] [lindex $right 0]]
  }
}

# The channel that a bank's pins face
proc channel_of {inst channels} {
  set x [lindex [[$inst findITerm {addr_in[0]}] getAvgXY] 1]
  set index 0
  foreach channel $channels {
    lassign $channel x0 x1
    if {$x >= $x0 - 1000 && $x <= $x1 + 1000} { return $index }
    incr index
  }
  error "fences: [$inst getName] faces no channel"
}

# Fence boxes by channel and row, and the fence of each bank
set mouth [expr {round($::env(BANK_MOUTH) * $dbu)}]
set boxes [dict create]
set fence_of [dict create]
foreach inst $banks {
  if {![regexp {g_bank\\?\[(\d+)\\?\]\.u_port\.} [$inst getName] -> bank]} {
    error "fences: no bank index in [$inst getName]"
  }
  set box     [$inst getBBox]
  set channel [channel_of $inst $channels]
  set name    bank_fence_${channel}_[expr {[$box yMin] == $lowest ? "south" : "north"}]
  set y1      [expr {[$box yMax] == $top ? $top + $mouth : [$box yMax]}]
  lassign [lindex $channels $channel] x0 x1
  dict set boxes $name [list $x0 [$box yMin] $x1 $y1]
  dict set fence_of $bank $name
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Only the registers of each port are fenced, by the bank in their names. The
# gates between them follow by placement. Fencing gates by connectivity drew
# the shared read select into one channel and cost a nanosecond.
set member [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || ![regexp {g_bank\\?\[(\d+)\\?\]\.u_port\.} $name -> bank]} continue
  dict set member $name [dict get $fence_of $bank]
}

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
dict for {name box} $boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set fence_group($name) [odb::dbGroup_create $region $name]
  set fence_area($name)  0.0
  set fence_count($name) 0
}

dict for {name fence} $member {
  set inst [$block findInst $name]
  $fence_group($fence) addInst $inst
  set master [$inst getMaster]
  set fence_area($fence) [expr {$fence_area($fence) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr fence_count($fence)
}

foreach name [lsort [dict keys $boxes]] {
  lassign [dict get $boxes $name] x0 y0 x1 y1
  set box_area [expr {($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
  puts [format "fences: %-20s %5d cells  %7.1f um2 of %7.1f (%4.1f%%)" \
    $name $fence_count($name) $fence_area($name) $box_area [expr {100.0 * $fence_area($name) / $box_area}]]
}
