# ============================================================================
# report.tcl : timing, size and density at placement
# ============================================================================

set report_dir $::env(RESULTS_DIR)/reports
file mkdir $report_dir

estimate_parasitics -placement

report_wns                                   > $report_dir/place_wns.txt
report_tns                                   > $report_dir/place_tns.txt
report_worst_slack -min                      > $report_dir/place_hold.txt
report_design_area                           > $report_dir/place_area.txt
check_setup -verbose                         > $report_dir/place_check_setup.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
                                             > $report_dir/place_paths.txt
file delete $report_dir/place_unit_paths.txt

# Worst endpoint of each unit, by the first level of the hierarchy
set worst [dict create]
foreach endpoint [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $endpoint slack_max]
  if {$slack eq "INF" || $slack eq ""} continue
  set name [get_full_name $endpoint]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top level)"}]
  regsub {\\?\[\d+\\?\]\.u_lane$} $unit {} unit
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $name $endpoint]
  }
}

set units [open $report_dir/place_units.txt w]
foreach {unit entry} [lsort -stride 2 -real -index {1 0} $worst] {
  lassign $entry slack name endpoint
  puts $units [format "%-16s %8.1f  %s" $unit $slack $name]
  report_checks -path_delay max -to $endpoint -digits 1 >> $report_dir/place_unit_paths.txt
}
close $units
