# ============================================================================
# ci_checks.tcl : constraints, macros and supplies after global placement
# ============================================================================

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Each query of the SDC is wrapped, so that one that finds no object is
# recorded with its arguments.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::original_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::original_QUERY {*}$args]]
    if {[llength $found] == 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::original_$query $query
}
foreach entry $::unmatched {
  lappend failures "constraint matches nothing: $entry"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints and other gaps
# ----------------------------------------------------------------------------
source $::env(SET_RC_TCL)
estimate_parasitics -placement
with_output_to_variable gaps { check_setup -verbose }
foreach line [split $gaps \n] {
  if {[string match "Warning*" $line]} {
    lappend failures "timing: [string trim $line]"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set site_w 0
set row_h  0
foreach row [$block getRows] {
  set site_w [[$row getSite] getWidth]
  set row_h  [[$row getSite] getHeight]
  break
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_w || ([$box yMin] - [$core yMin]) % $row_h} {
    lappend failures "macro $name is off the placement grid"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 20} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
# The block is fed at bump sites on its M9 straps, so its nets have no pins.
# Cells are not yet legal after global placement, so the grid is checked as
# it stands without them.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals -floorplanning} message]} {
    lappend failures "grid: $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "ci: [llength $macros] macros, $open_supplies open supply pins, [llength $::unmatched] unmatched queries"
foreach failure $failures {
  puts "ci: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "ci: PASS"
