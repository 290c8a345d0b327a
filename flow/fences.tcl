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
# The registers of each port are found by the bank in their names.
set bank_of [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {g_bank\\?\[(\d+)\\?\]\.u_port\.} $name -> bank]} continue
  dict set bank_of $name $bank
}

# ----------------------------------------------------------------------------
# Local gates of each bank
# ----------------------------------------------------------------------------
# A gate whose inputs all come from one bank (its macro, its port registers
# or gates already found) joins that bank's fence. These are the load select
# of the read register and the parity trees of both directions. Left free,
# they were placed past the channel mouth, and each read bit crossed it three
# times (macro to select, select to register, register to the read select).
# Gates with inputs from several banks or from outside stay free, because
# fencing every connected gate drew the shared read select into one channel
# and cost a nanosecond.
proc local_bank {gate bank_of} {
  set found ""
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return "" }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set driver [[$other getInst] getName]
      if {![dict exists $bank_of $driver]} { return "" }
      set bank [dict get $bank_of $driver]
      if {$found ne "" && $bank != $found} { return "" }
      set found $bank
    }
  }
  return $found
}

set frontier [dict keys $bank_of]
set local_gates 0
while {[llength $frontier]} {
  set next {}
  foreach name $frontier {
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach sink [[$iterm getNet] getITerms] {
        set gate [$sink getInst]
        set master [$gate getMaster]
        if {[dict exists $bank_of [$gate getName]] || [$master isBlock] || [$master isSequential]} continue
        set bank [local_bank $gate $bank_of]
        if {$bank eq ""} continue
        dict set bank_of [$gate getName] $bank
        lappend next [$gate getName]
        incr local_gates
      }
    }
  }
  set frontier $next
}
puts "fences: $local_gates gates join the fence of their bank"

# ----------------------------------------------------------------------------
# Gates that feed one bank only
# ----------------------------------------------------------------------------
# A gate whose outputs all go to one bank's port registers or local gates
# joins that bank's fence too, whatever its inputs. These are the next-state
# terms of the port and its sweep that also take the requestors' reads and
# writes. Left free, they were placed past the channel mouth, and each
# crossed it twice, which overflowed the mouth by a track once the sweep
# wrote its wakes.
proc feeds_one_bank {gate bank_of} {
  set found ""
  foreach iterm [$gate getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return "" }
    foreach other [$net getITerms] {
      if {![$other isInputSignal]} continue
      set sink [[$other getInst] getName]
      if {![dict exists $bank_of $sink]} { return "" }
      set bank [dict get $bank_of $sink]
      if {$found ne "" && $bank != $found} { return "" }
      set found $bank
    }
  }
  return $found
}

set frontier [dict keys $bank_of]
set feeding_gates 0
while {[llength $frontier]} {
  set next {}
  foreach name $frontier {
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach source [[$iterm getNet] getITerms] {
        if {![$source isOutputSignal]} continue
        set gate [$source getInst]
        set master [$gate getMaster]
        if {[dict exists $bank_of [$gate getName]] || [$master isBlock] || [$master isSequential]} continue
        set bank [feeds_one_bank $gate $bank_of]
        if {$bank eq ""} continue
        dict set bank_of [$gate getName] $bank
        lappend next [$gate getName]
        incr feeding_gates
      }
    }
  }
  set frontier $next
}
puts "fences: $feeding_gates gates that feed one bank join its fence"

set member [dict create]
dict for {name bank} $bank_of {
  if {[[[$block findInst $name] getMaster] isBlock]} continue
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
