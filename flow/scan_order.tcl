# ============================================================================
# scan_order.tcl : chains ordered by clock leaf after the tree
# ============================================================================

# A shift link between two clock leaves sees their skew and the derate on
# every tree cell that the two paths do not share, which at FF takes up to
# 30 ps from a link that has about 12 ps in hand. Once the trees are built,
# each chain of the first stitch is therefore walked again, and the later
# registers of a leaf that lie a few places ahead are drawn up behind the
# first. A register moves at most 24 places forward, so most links of the
# first stitch, around which the cells were placed, stay as they are.
# Drawing over 48 places, or ordering each band afresh, left the global
# route one to nine tracks short at the bank slot and in the wheel channels.
set leaf_reach 24

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
# Scan inputs behind a net, through repair buffers and inverters
proc next_scan_cells {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {$depth < 16 && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[next_scan_cells $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set scan_cells 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_cells }
}

set chains {}
set traced 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set cells {}
  while {1} {
    set next [next_scan_cells $net 0]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      error "scan order: chain $chain forks behind [[lindex $cells end] getName]"
    }
    lappend cells [lindex $next 0]
    set net [[lindex $next 0] findITerm QN]
    set net [$net getNet]
  }
  lappend chains $cells
  incr traced [llength $cells]
}
if {$traced != $scan_cells} {
  error "scan order: $traced of $scan_cells scan cells traced from the scan inputs"
}

# ----------------------------------------------------------------------------
# Order by leaf
# ----------------------------------------------------------------------------
# A synchronizer's second stage stays right behind its first.
proc second_of {inst} {
  if {[regexp {^(.*)\.stage1(\$.*)?$} [$inst getName] -> prefix] && [dict exists $::seconds $prefix]} {
    return [dict get $::seconds $prefix]
  }
  return ""
}

proc leaf_of {inst} {
  [[$inst findITerm CLK] getNet] getName
}

proc leaf_order {chain reach} {
  set pending {}
  foreach inst $chain {
    if {![dict exists $::second_names [$inst getName]]} { lappend pending $inst }
  }

  set order {}
  while {[llength $pending]} {
    set first [lindex $pending 0]
    set leaf  [leaf_of $first]
    set run   [list $first]
    set kept  {}
    foreach inst [lrange $pending 1 $reach] {
      if {[leaf_of $inst] eq $leaf} {
        lappend run $inst
      } else {
        lappend kept $inst
      }
    }
    set pending [concat $kept [lrange $pending [expr {$reach + 1}] end]]
    foreach inst $run {
      lappend order $inst
      set second [second_of $inst]
      if {$second ne ""} { lappend order $second }
    }
  }
  return $order
}

set firsts       [dict create]
set seconds      [dict create]
set second_names [dict create]
foreach inst [concat {*}$chains] {
  if {[regexp {^(.*)\.stage1(\$.*)?$} [$inst getName] -> prefix]} { dict set firsts $prefix 1 }
}
foreach inst [concat {*}$chains] {
  if {[regexp {^(.*)\.stage2(\$.*)?$} [$inst getName] -> prefix] && [dict exists $firsts $prefix]} {
    dict set seconds $prefix $inst
    dict set second_names [$inst getName] 1
  }
}

# Chain 15 holds the ts_clk registers on their one leaf.
for {set chain 0} {$chain < $::env(SCAN_CHAINS) - 1} {incr chain} {
  set before [llength [lindex $chains $chain]]
  lset chains $chain [leaf_order [lindex $chains $chain] $leaf_reach]
  if {[llength [lindex $chains $chain]] != $before} {
    error "scan order: chain $chain changed length"
  }
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
# The net that reaches the first scan input of each chain, behind the port
# buffer, and the pin on the way to scan_out that the last register drives.
# Placement repair may put a buffer on the last register's output that
# feeds its functional loads as well as scan_out. The tail is then the first
# pin, from scan_out back, whose net also feeds other logic, so that moving
# it to the new last register leaves the functional loads where they were.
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
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$load ne "NULL" && $loads > 1} {
      return $load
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
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { lappend old_drivers [$other getInst] }
  }
  $iterm disconnect
}

for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set previous [lindex $heads $chain]
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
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
