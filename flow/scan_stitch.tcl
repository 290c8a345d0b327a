# ============================================================================
# scan_stitch.tcl : sixteen chains stitched by location
# ============================================================================

# Clock port that reaches a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} break
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} { set input [$gate findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Scan cells and their domains
# ----------------------------------------------------------------------------
set core_cells {}
set sync_cells {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq "ts_clk"} {
    lappend sync_cells $inst
  } elseif {$root eq "clk"} {
    lappend core_cells $inst
  } else {
    error "scan: [$inst getName] is clocked from '$root'"
  }
}

# A synchronizer's two stages travel as one unit, first stage first, so the
# chain never ends on a first stage and shift keeps them next to each other.
proc units_of {cells} {
  set seconds [dict create]
  foreach inst $cells {
    if {[regexp {^(.*)\.stage2(\$.*)?$} [$inst getName] -> prefix]} {
      dict set seconds $prefix $inst
    }
  }
  set units  {}
  set paired [dict create]
  foreach inst $cells {
    if {[regexp {^(.*)\.stage1(\$.*)?$} [$inst getName] -> prefix] && [dict exists $seconds $prefix]} {
      set second [dict get $seconds $prefix]
      lappend units [list $inst $second]
      dict set paired [$inst getName] 1
      dict set paired [$second getName] 1
    }
  }
  foreach inst $cells {
    if {![dict exists $paired [$inst getName]]} {
      lappend units [list $inst]
    }
  }
  return $units
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Each core chain takes one band of the die by cell count. It runs east
# through the upper half of its band and back west through the lower half,
# so both of its ends lie near the scan pins on the west edge.
proc serpentine {units} {
  set keyed [lmap unit $units { concat [centre [lindex $unit 0]] [list $unit] }]
  set keyed [lsort -integer -index 1 $keyed]
  set half  [expr {[llength $keyed] / 2}]
  set lower [lsort -integer -decreasing -index 0 [lrange $keyed 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 0 [lrange $keyed $half end]]
  set order {}
  foreach entry [concat $upper $lower] {
    lappend order {*}[lindex $entry 2]
  }
  return $order
}

set core_units [units_of $core_cells]
set keyed [lsort -integer -decreasing -index 1 [lmap unit $core_units { concat [centre [lindex $unit 0]] [list $unit] }]]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set per_chain   [expr {double([llength $core_cells]) / $core_chains}]

set chains {}
set band {}
set filled 0
foreach entry $keyed {
  set unit [lindex $entry 2]
  lappend band $unit
  incr filled [llength $unit]
  if {$filled >= ([llength $chains] + 1) * $per_chain && [llength $chains] < $core_chains - 1} {
    lappend chains [serpentine $band]
    set band {}
  }
}
lappend chains [serpentine $band]
lappend chains [serpentine [units_of $sync_cells]]

set stitched [llength [concat {*}$chains]]
if {$stitched != [llength $core_cells] + [llength $sync_cells]} {
  error "scan: $stitched of [expr {[llength $core_cells] + [llength $sync_cells]}] scan cells are in a chain"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set unused {}
set chain_index 0
foreach chain $chains {
  set scan_in  [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
  set out_term [$block findBTerm "scan_out\[$chain_index\]"]

  set previous $scan_in
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The netlist ties the port low. The tie's buffer is removed.
  set old [$out_term getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} { lappend unused [$iterm getInst] }
      $iterm disconnect
    }
    $out_term disconnect
    odb::dbNet_destroy $old
  }
  $out_term connect $previous

  puts [format "scan: chain %2d  %5d cells" $chain_index [llength $chain]]
  incr chain_index
}

# Buffers and ties left without loads
while {[llength $unused]} {
  set inst [lindex $unused 0]
  set unused [lrange $unused 1 end]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    $iterm disconnect
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      lappend unused [[lindex [$net getITerms] 0] getInst]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
  }
  odb::dbInst_destroy $inst
}
