# ============================================================================
# report.tcl : timing, size and density of a stage
# ============================================================================

if {![info exists report_stage]} {
  set report_stage place
}
set report_dir $::env(RESULTS_DIR)/reports
file mkdir $report_dir
set prefix $report_dir/$report_stage

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------
set summary [open ${prefix}_slack.txt w]
puts $summary [format "%-8s %10s %10s %10s %10s" Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
foreach scene [sta::scenes] {
  set values {}
  foreach side {max min} {
    lappend values [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
    lappend values [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
  }
  puts $summary [format "%-8s %10.1f %10.1f %10.1f %10.1f" [$scene name] {*}$values]
}
close $summary

report_wns                                   > ${prefix}_wns.txt
report_tns                                   > ${prefix}_tns.txt
report_worst_slack -min                      > ${prefix}_hold.txt
report_design_area                           > ${prefix}_area.txt
check_setup -verbose                         > ${prefix}_check_setup.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
                                             > ${prefix}_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 \
                                             > ${prefix}_hold_paths.txt
file delete ${prefix}_unit_paths.txt

# ----------------------------------------------------------------------------
# Worst endpoint of each unit
# ----------------------------------------------------------------------------
# Units are the first level of the hierarchy, lanes folded together.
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

set units [open ${prefix}_units.txt w]
foreach {unit entry} [lsort -stride 2 -real -index {1 0} $worst] {
  lassign $entry slack name endpoint
  puts $units [format "%-16s %8.1f  %s" $unit $slack $name]
  report_checks -path_delay max -to $endpoint -digits 1 >> ${prefix}_unit_paths.txt
}
close $units
