# ============================================================================
# scan_swap.tcl : functional flops to their scan twins
# ============================================================================

# Every DFFHQNxN has the scan twin SDFHxN of the same Vt, with the same D, CLK
# and QN pins. The reset synchronizers (DFFASRHQN) have none and stay out.
# The database swaps only masters of equal pin count, so each flop is made
# anew under its own name and takes over the old one's nets.
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size vt]} continue
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan: no twin for $name"
  }
  set flop_name [$inst getName]
  set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $flop_name]
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFF* [$master getName]]} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
puts "scan: $swapped flops swapped, [llength $left] flops left out"
foreach entry $left {
  puts "scan:   $entry"
}
