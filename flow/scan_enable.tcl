# ============================================================================
# scan_enable.tcl : buffer tree for scan_en
# ============================================================================

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set trunk_master  [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set leaf_size     32
set branch_size   16
set trunk_size    8
set trunk_width   80

# Sinks grouped by place: sorted into columns, then cut into runs along y
# (lsort is stable, so the order along y holds within each column)
proc groups_of {points size column} {
  set keyed [lmap point $points { list [expr {[lindex $point 0] / $column}] [lindex $point 1] $point }]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set groups {}
  set group {}
  set last_column ""
  foreach entry $keyed {
    if {[llength $group] == $size || ([llength $group] && [lindex $entry 0] ne $last_column)} {
      lappend groups $group
      set group {}
    }
    lappend group [lindex $entry 2]
    set last_column [lindex $entry 0]
  }
  if {[llength $group]} { lappend groups $group }
  return $groups
}

# One buffer at the middle of its group, driving the group on a new net. The
# net is named apart from its buffer, because a netlist reader refuses a cell
# and a wire of one name.
proc drive_group {block master group prefix index} {
  set x 0
  set y 0
  foreach point $group {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set count [llength $group]
  set name  ${prefix}_$index
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block ${prefix}_net_$index]
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  foreach point $group {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $net
  }
  list [expr {$x / $count}] [expr {$y / $count}] [$buffer findITerm A]
}

set port_net [[$block findBTerm scan_en] getNet]
unset_dont_touch $port_net
set sinks {}
foreach iterm [$port_net getITerms] {
  set box [[$iterm getInst] getBBox]
  lappend sinks [list [$box xMin] [$box yMin] $iterm]
}

# ----------------------------------------------------------------------------
# Leaves, then branches, then the port
# ----------------------------------------------------------------------------
set column [expr {20 * $dbu}]
set leaves {}
set index 0
foreach group [groups_of $sinks $leaf_size $column] {
  lappend leaves [drive_group $block $buffer_master $group scan_en_leaf $index]
  incr index
}

set branches {}
set index 0
foreach group [groups_of $leaves $branch_size [expr {4 * $column}]] {
  lappend branches [drive_group $block $buffer_master $group scan_en_branch $index]
  incr index
}

# The branches span the die, so the port drives them through one root
# buffer beside it and a trunk buffer for each band of the die. Driven from
# the port directly they saw over 1 ns of slew.
set trunks {}
set trunk_index 0
foreach group [groups_of $branches $trunk_size [expr {$trunk_width * $dbu}]] {
  lappend trunks [drive_group $block $trunk_master $group scan_en_trunk $trunk_index]
  incr trunk_index
}
set root [drive_group $block $trunk_master $trunks scan_en_root 0]
[lindex $root 2] connect $port_net

set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set root_inst [$block findInst scan_en_root_0]
$root_inst setLocation [expr {[$port_box xMax] + round(4 * $dbu)}] [$port_box yMin]

set_dont_touch [get_cells scan_en_*]
set_dont_touch [get_nets scan_en*]
puts "scan: scan_en drives [llength $sinks] pins through [llength $leaves] leaf, $index branch and $trunk_index trunk buffers and a root"
