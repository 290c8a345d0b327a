# ============================================================================
# clock_check.tcl : insertion, port-register skew and clock slew
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
set block  [ord::get_db_block]
set corner $corners

switch $::env(STAGE_PARASITICS) {
  placement { estimate_parasitics -placement }
  global    { estimate_parasitics -global_routing }
  extracted { extract_for_timing }
}
read_sdc $::env(SDC_FILE)

set report_file $::env(RESULTS_DIR)/reports/$::env(CHECK_STAGE)_clocks_$corner.txt
file mkdir [file dirname $report_file]
set report   [open $report_file w]
set failures 0

proc judge {value limit} {
  if {$limit ne "" && $value > $limit} {
    incr ::failures
    return "OVER"
  }
  return "ok"
}

proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  expr {($early + $late) / 2.0}
}

# Registers of a clock, without macros and clock gates
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {[llength [get_pins -of_objects $cell -filter "direction == output && is_clock"]]} continue
    lappend pins $pin
  }
  return $pins
}

set limit_slew      [expr {$corner eq "TT" ? $::env(CLOCK_SLEW_LIMIT_TT) : ""}]
set limit_insertion [expr {$corner eq "SS" ? $::env(INSERTION_LIMIT_SS) : ""}]
set limit_port      $::env(PORT_SKEW_LIMIT)

puts $report "Clock check at $corner, $::env(CHECK_STAGE) ($::env(STAGE_PARASITICS) wires)"
puts $report ""

# ----------------------------------------------------------------------------
# Insertion delay and port registers
# ----------------------------------------------------------------------------
set port_patterns $::env(PORT_REGISTER_PORTS)
set port_registers [dict create]
foreach port [get_ports $port_patterns] {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only]
  } else {
    set ends [get_fanin -to $port -startpoints_only]
  }
  foreach pin $ends {
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

puts $report [format "%-8s %8s %10s %10s %10s %8s %10s %8s" \
  Clock Sinks "Mean (ps)" "Min (ps)" "Max (ps)" "" "Port regs" "Skew"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  set port_times {}
  foreach pin [register_clock_pins $clock] {
    set time [latency $pin]
    lappend times $time
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      lappend port_times $time
    }
  }
  if {![llength $times]} {
    puts $report "$name: no register has a propagated clock"
    incr failures
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  if {![info exists main_sinks] || [llength $times] > $main_sinks} {
    set main_sinks [llength $times]
    set main_clock $name
    set main_mean  $mean
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set skew 0.0
  foreach time $port_times {
    set skew [expr {max($skew, abs($time - $mean))}]
  }
  puts $report [format "%-8s %8d %10.1f %10.1f %10.1f %8s %10d %8.1f %s" \
    $name [llength $times] $mean $low $high [judge $high $limit_insertion] \
    [llength $port_times] $skew [judge $skew $limit_port]]
}

# Macros hang on the register tree. Their clock pins are listed against the
# register mean, unjudged, since the port budgets count registers alone.
set macro_times {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    lappend macro_times [expr {[latency [sta::db_to_sta_pin $iterm]] - $main_mean}]
  }
}
if {[llength $macro_times]} {
  puts $report [format "%-8s %8d %10s %10.1f %10.1f   (macro clock pins from the $main_clock mean)" \
    macros [llength $macro_times] "" [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
}
puts $report ""
puts $report "Limits: insertion $::env(INSERTION_LIMIT_SS) ps (judged at SS), port registers within $limit_port ps of the mean"

# ----------------------------------------------------------------------------
# Slew at every pin of the trees
# ----------------------------------------------------------------------------
# The trees are walked from the clock ports through buffers, inverters and
# clock gates, so that each driver and each sink pin is seen once.
proc tree_pins {block port} {
  set pins {}
  set queue [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      lappend pins $iterm
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock]} continue
      if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $pins
}

puts $report ""
puts $report [format "%-8s %8s %12s %s" Clock Pins "Slew (ps)" "Worst pin"]
set over {}
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach iterm [tree_pins $block $port] {
    set pin  [sta::db_to_sta_pin $iterm]
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} continue
    incr count
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit_slew ne "" && $slew > $limit_slew} {
      lappend over [format "  %8.1f  %s" $slew [get_full_name $pin]]
    }
  }
  puts $report [format "%-8s %8d %12.1f %s  %s" [get_name $clock] $count $worst $worst_pin [judge $worst $limit_slew]]
}
puts $report ""
puts $report "Limit: clock slew [expr {$limit_slew eq "" ? "judged at TT only" : "$limit_slew ps"}]"
foreach line [lrange $over 0 49] {
  puts $report $line
}
if {[llength $over] > 50} {
  puts $report "  and [expr {[llength $over] - 50}] more"
}
close $report

puts "clocks: $corner, $failures over, report in $report_file"
if {$failures} {
  exit 1
}
