# ============================================================================
# eco_late.tcl : late change on the routed layout
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]
set db    [ord::get_db]

set report_dir $::env(ECO_DIR)/reports
file mkdir $report_dir

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Nets that the change taps, found by flow/eco_points.py
source $::env(ECO_POINTS)

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Editing procedures
# ----------------------------------------------------------------------------
set new_cells {}
set touched   [dict create]
set serial    0

proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name"
  }
  return $master
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc new_net {unit} {
  incr ::serial
  set name "$unit/eco_late_net$::serial"
  return [odb::dbNet_create $::block $name]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
  touch $net
}

# A gate in unit 'unit' of kind 'kind', inputs as pin net pairs; returns
# its output net
proc gate {unit kind inputs {output Y} {flavor L}} {
  incr ::serial
  set inst [odb::dbInst_create $::block [master_of ${kind}_ASAP7_75t_$flavor] "$unit/eco_late_$::serial"]
  lappend ::new_cells $inst
  foreach {pin net} $inputs {
    attach $inst $pin $net
  }
  set out [new_net $unit]
  attach $inst $output $out
  return $out
}

# Net carrying a point of eco_points.py in true polarity
set point_cache [dict create]
proc point {key unit} {
  if {[dict exists $::point_cache $key]} {
    return [dict get $::point_cache $key]
  }
  if {[info exists ::eco_rebuilt($key)]} {
    lassign $::eco_rebuilt($key) master pin pairs
    set inputs {}
    foreach {input source} $pairs {
      lassign $source name inverted
      set net [find_net $name]
      if {$inverted} {
        set net [gate $unit INVx1 [list A $net]]
      }
      lappend inputs $input $net
    }
    regexp {^(.*)_ASAP7_75t_\w+$} $master -> kind
    set net [gate $unit $kind $inputs $pin]
  } else {
    set net [find_net $::eco_net($key)]
    if {$::eco_inverted($key)} {
      set net [gate $unit INVx1 [list A $net]]
    }
  }
  dict set ::point_cache $key $net
  return $net
}

# The register output behind a net, through inverters and buffers, and
# whether the net carries its complement
proc register_source {net} {
  set source $net
  set inverted 0
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list $source $inverted]
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      break
    }
    set source [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net 0]
}

# The register output behind a point, and whether it carries the point's
# complement. No inverter is added for a point of the opposite sense.
proc point_source {key} {
  if {[info exists ::eco_rebuilt($key)]} {
    error "eco: $key is no net of the layout"
  }
  lassign [register_source [find_net $::eco_net($key)]] source inverted
  return [list $source [expr {$inverted ^ $::eco_inverted($key)}]]
}

# Moves the loads of 'net' whose cells belong to 'unit' onto 'to', and
# returns one of them
proc move_loads {net unit to} {
  set moved 0
  set first ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match "$unit/*" [$inst getName]]} continue
    if {[lsearch -exact $::new_cells $inst] >= 0} continue
    $iterm disconnect
    $iterm connect $to
    incr moved
    set first $inst
  }
  if {$moved == 0} {
    error "eco: no load of [$net getName] in $unit"
  }
  touch $net
  touch $to
  return $first
}

# Cells that start beside a given cell and keep that place in the rounds
# below, such as a gate in front of an existing load
set pinned [dict create]

# Scan register named as synthesis names it, clocked and shifted like a
# neighbour; returns the register
proc register {name data neighbour} {
  set inst [odb::dbInst_create $::block [master_of SDFHx3_ASAP7_75t_SL] $name]
  lappend ::new_cells $inst
  if {$data ne ""} {
    attach $inst D $data
  }
  attach $inst CLK [[$neighbour findITerm CLK] getNet]
  attach $inst SE  [[$neighbour findITerm SE] getNet]
  set out [odb::dbNet_create $::block "[file dirname $name]/eco_late_q[incr ::serial]"]
  attach $inst QN $out
  return $inst
}

# ----------------------------------------------------------------------------
# LATE_SLOTS register
# ----------------------------------------------------------------------------
set unit u_config
set anchor [$block findInst {u_config/access_wdata[12]$_DFFE_PP_}]
if {$anchor eq "NULL"} {
  error "eco: no access register in the register block"
}

# Write decode of RATE_CTRL (0x040) from the access registers, whose
# outputs are inverted
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12} {
  set access_n($bit) [point "access_addr_n($bit)" $unit]
  set reply_n($bit)  [point "reply_addr_n($bit)" $unit]
}
set low    [gate $unit AND4x1 [list A $access_n(0) B $access_n(1) C $access_n(2) D $access_n(3)]]
set middle [gate $unit AND4x1 [list A $access_n(4) B $access_n(5) C $access_n(7) D $access_n(8)]]
set high   [gate $unit AND4x1 [list A $access_n(9) B $access_n(10) C $access_n(11) D $access_n(12)]]
set hit    [gate $unit NOR3x1 [list A [point access_valid_n $unit] B [point access_write_n $unit] C $access_n(6)]]
set write  [gate $unit AND4x1 [list A $low B $middle C $high D $hit]]
set hold   [gate $unit INVx1 [list A $write]]

# Registers with a synchronous reset to 15
set reset [point core_reset $unit]
set late_n {}
foreach bit {0 1 2 3} {
  set name [format {u_config/late_slots\[%d\]$_SDFFE_PP1P_} $bit]
  set flop [odb::dbInst_create $block [master_of SDFHx3_ASAP7_75t_L] $name]
  lappend new_cells $flop
  set q_n [odb::dbNet_create $block "u_config/eco_late_slots_n$bit"]
  attach $flop QN $q_n
  set data_n [point "access_wdata_n([expr {$bit + 12}])" $unit]
  set next_n [gate $unit AO22x1 [list A1 $write A2 $data_n B1 $hold B2 $q_n]]
  set next   [gate $unit NAND2x1 [list A $reset B $next_n]]
  attach $flop D   $next
  attach $flop CLK [[$anchor findITerm CLK] getNet]
  attach $flop SE  [[$anchor findITerm SE] getNet]
  lappend late_n $q_n
  lappend config_flops $flop
}

# Read back into RATE_CTRL[15:12]
set low    [gate $unit AND4x1 [list A $reply_n(0) B $reply_n(1) C $reply_n(2) D $reply_n(3)]]
set middle [gate $unit AND4x1 [list A $reply_n(4) B $reply_n(5) C $reply_n(7) D $reply_n(8)]]
set high   [gate $unit AND4x1 [list A $reply_n(9) B $reply_n(10) C $reply_n(11) D $reply_n(12)]]
set six    [gate $unit INVx1 [list A $reply_n(6)]]
set select [gate $unit AND4x1 [list A $low B $middle C $high D $six]]
set select_n [gate $unit INVx1 [list A $select]]
foreach bit {12 13 14 15} {
  set value [point "read_value($bit)" $unit]
  set field [gate $unit NOR2x1 [list A $select_n B [lindex $late_n [expr {$bit - 12}]]]]
  set merged [new_net $unit]
  set load [move_loads $value $unit $merged]
  set inst [odb::dbInst_create $block [master_of OR2x2_ASAP7_75t_L] "$unit/eco_late_[incr serial]"]
  lappend new_cells $inst
  dict set pinned $inst $load
  attach $inst A $value
  attach $inst B $field
  attach $inst Y $merged
}

# ----------------------------------------------------------------------------
# Late wheel ops in the allocator
# ----------------------------------------------------------------------------
set unit u_bank_alloc

# Lateness above LATE_SLOTS: the carry out of lateness plus the inverted
# threshold. Each threshold bit reaches the allocator's eight compare gates
# through a buffer of its own, which keeps the long net from the register
# block within the slew limit.
set threshold_n {}
foreach net $late_n {
  lappend threshold_n [gate $unit BUFx4f [list A $net]]
}
for {set index 0} {$index < 8} {incr index} {
  set late {}
  foreach bit {0 1 2 3} {
    lappend late [point "wh_late([expr {$index * 4 + $bit}])" $unit]
  }
  set carry [gate $unit AND2x2 [list A [lindex $late 0] B [lindex $threshold_n 0]]]
  foreach bit {1 2 3} {
    set carry [gate $unit MAJx2 [list A [lindex $late $bit] B [lindex $threshold_n $bit] C $carry]]
  }
  set over($index)      $carry
  set asking($index)    [point "wh_req($index)" $unit]
  set asking_n($index)  [gate $unit INVx1 [list A $asking($index)] Y SL]
}

# Registers of the change
set alloc_anchor [$block findInst {u_bank_alloc/wh_flight_valid[0]$_SDFF_PP0_}]
if {$alloc_anchor eq "NULL"} {
  error "eco: no in-flight register in the allocator"
}
set alloc_flops {}
for {set lane 0} {$lane < 2} {incr lane} {
  set flop [register [format {u_bank_alloc/late_valid\[%d\]$_SDFF_PP0_} $lane] "" $alloc_anchor]
  set late_valid_n($lane) [[$flop findITerm QN] getNet]
  set valid_flop($lane) $flop
  lappend alloc_flops $flop
  foreach bit {0 1 2 3} {
    set name [format {u_bank_alloc/late_bank\[%d\]$_DFF_P_} [expr {$lane * 4 + $bit}]]
    foreach copy {0 1} suffix {"" _copy} {
      set flop [register $name$suffix "" $alloc_anchor]
      set late_bank_n($copy,$lane,$bit) [[$flop findITerm QN] getNet]
      set bank_flop($copy,$lane,$bit) $flop
      lappend alloc_flops $flop
    }
  }
  set valid($lane) [gate $unit INVx2 [list A $late_valid_n($lane)] Y SL]
}

# Phase of the closing cycles: no bank is closed in the cycle after phase 3
set reset [point core_reset $unit]
foreach bit {0 1} {
  set flop [register [format {u_bank_alloc/late_phase\[%d\]$_SDFF_PP0_} $bit] "" $alloc_anchor]
  set phase_flop($bit) $flop
  set phase_n($bit) [[$flop findITerm QN] getNet]
  lappend alloc_flops $flop
}
attach $phase_flop(0) D [gate $unit AND2x2 [list A $reset B $phase_n(0)]]
set carry [gate $unit XOR2x1 [list A $phase_n(0) B $phase_n(1)]]
attach $phase_flop(1) D [gate $unit AND2x2 [list A $reset B $carry]]
set quiet [gate $unit OR2x2 [list A $phase_n(0) B $phase_n(1)]]

# Oldest asking op of each lane, whether it is late, and its bank. The
# requests settle late, so this side is in SLVT too.
for {set lane 0} {$lane < 2} {incr lane} {
  for {set entry 0} {$entry < 4} {incr entry} {
    set index [expr {$lane * 4 + $entry}]
    set terms {}
    foreach pins {{A1 A2} {B1 B2} {C1 C2}} other [lsearch -all -inline -not -exact {0 1 2 3} $entry] {
      lassign $pins ask older
      lappend terms $ask $asking([expr {$lane * 4 + $other}])
      lappend terms $older [point "wh_older([expr {$index * 4 + $other}])" $unit]
    }
    set before [gate $unit AO222x2 $terms Y SL]
    set self   [point "wh_older([expr {$index * 4 + $entry}])" $unit]
    set pick($entry) [gate $unit NOR3x1 [list A $asking_n($index) B $before C $self] Y SL]
  }

  set base [expr {$lane * 4}]
  set first [gate $unit AO222x2 [list A1 $pick(0) A2 $over($base) B1 $pick(1) B2 $over([expr {$base + 1}]) \
                                      C1 $pick(2) C2 $over([expr {$base + 2}])] Y SL]
  set found [gate $unit AO21x2 [list A1 $pick(3) A2 $over([expr {$base + 3}]) B $first] Y SL]

  foreach bit {0 1 2 3} {
    set bank {}
    foreach entry {0 1 2 3} {
      lappend bank [point "wh_bank([expr {($lane * 4 + $entry) * 4 + $bit}])" $unit]
    }
    set first [gate $unit AO222x2 [list A1 $pick(0) A2 [lindex $bank 0] B1 $pick(1) B2 [lindex $bank 1] \
                                        C1 $pick(2) C2 [lindex $bank 2]] Y SL]
    set chosen [gate $unit AO21x2 [list A1 $pick(3) A2 [lindex $bank 3] B $first] Y SL]
    foreach copy {0 1} {
      attach $bank_flop($copy,$lane,$bit) D $chosen
    }
  }
  attach $valid_flop($lane) D [gate $unit AND3x2 [list A $reset B $found C $quiet] Y SL]
}

# Intake requests into a closed bank are withheld from the picks. The
# request settles early in the cycle and feeds the allocator's longest
# paths, so this side is built from registers alone and in SLVT, and the
# request meets it at the last gate.
for {set index 0} {$index < 8} {incr index} {
  set matches {}
  for {set lane 0} {$lane < 2} {incr lane} {
    set inputs {}
    foreach bit {0 1 2 3} pin {A B C D} {
      lassign [point_source "in_bank([expr {$index * 4 + $bit}])"] bank inverted
      set kind [expr {$inverted ? "XNOR2x1" : "XOR2x1"}]
      set copy [expr {$index / 4}]
      lappend inputs $pin [gate $unit $kind [list A $bank B $late_bank_n($copy,$lane,$bit)] Y SL]
    }
    lappend inputs E $valid($lane)
    lappend matches [gate $unit AND5x2 $inputs Y SL]
  }
  set open [gate $unit NOR2x1 [list A [lindex $matches 0] B [lindex $matches 1]] Y SL]
  set open_gate [lindex $new_cells end]
  set key "in_req($index)"
  set request [find_net $eco_net($key)]
  if {$eco_inverted($key) || [info exists eco_rebuilt($key)]} {
    error "eco: in_req($index) is not a plain net of the layout"
  }
  set gated [new_net $unit]
  set load [move_loads $request $unit $gated]
  set inst [odb::dbInst_create $block [master_of AND2x2_ASAP7_75t_SL] "$unit/eco_late_[incr serial]"]
  lappend new_cells $inst
  dict set pinned $inst $load
  dict set pinned $open_gate $load
  attach $inst A $request
  attach $inst B $open
  attach $inst Y $gated
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The new registers join the chain of a register beside them, right after
# it, so that chain lengths change by a few cells. A buffer after each new
# register holds the shift path, since neighbouring registers of the change
# sit on different clock leaves.
proc splice {flops after} {
  set net [[$after findITerm QN] getNet]
  set next_si ""
  for {set depth 0} {$depth < 8 && $next_si eq ""} {incr depth} {
    set follow ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin    [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SI"} {
        set next_si $iterm
      } elseif {[string match BUF* $master] && [string match hold* [[$iterm getInst] getName]]} {
        set follow [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next_si eq "" && $follow ne ""} {
      set net $follow
    } elseif {$next_si eq ""} {
      break
    }
  }
  if {$next_si eq ""} {
    error "eco: [$after getName] drives no scan input"
  }
  set previous [$next_si getNet]
  $next_si disconnect
  touch $previous
  set unit [lindex [split [$after getName] /] 0]
  foreach flop $flops {
    attach $flop SI $previous
    set previous [gate $unit BUFx2 [list A [[$flop findITerm QN] getNet]]]
  }
  $next_si connect $previous
  touch $previous
}
splice $config_flops $anchor
splice $alloc_flops $alloc_anchor

puts "eco: [llength $new_cells] cells added, [dict size $touched] nets touched"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the cells it connects to, new ones
# included, and is then legalized with every other cell locked.
proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach inst $new_cells {
  if {[dict exists $pinned $inst]} {
    $inst setLocation {*}[cell_centre [dict get $pinned $inst]]
  } else {
    $inst setLocation {*}[cell_centre $anchor]
  }
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $pinned $inst]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        lassign [cell_centre $peer] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Each new register takes the clock leaf and scan enable of the nearest
# register of the same unit, so that no leaf gains more than a few loads.
proc nearest_register {inst} {
  lassign [cell_centre $inst] x y
  set unit [lindex [split [$inst getName] /] 0]
  set best ""
  set best_distance 0
  foreach other $::unit_registers($unit) {
    lassign [cell_centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}
foreach unit {u_config u_bank_alloc} {
  set unit_registers($unit) {}
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set unit [lindex [split [$inst getName] /] 0]
  if {[info exists unit_registers($unit)]} {
    lappend unit_registers($unit) $inst
  }
}
foreach flop [concat $config_flops $alloc_flops] {
  set neighbour [nearest_register $flop]
  foreach pin {CLK SE} {
    set iterm [$flop findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    attach $flop $pin [[$neighbour findITerm $pin] getNet]
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $::env(ROUTE_SEED) \
  -output_drc $report_dir/eco_route_drc.rpt \
  -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_routed_layout $report_dir/eco_drc.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set stem [file rootname $::env(STAGE_OUT)]
write_db      $::env(STAGE_OUT)
write_def     $stem.def
write_verilog $stem.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef
read_spef $stem.spef
set report_stage eco_late
source flow/report.tcl

# Slew and capacitance of the changed nets
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_late_electrical.txt
