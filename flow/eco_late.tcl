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
set tie_nets    [dict create]

# A source of a rebuilt gate: {net inverted}, a tie, or {gate MASTER PIN
# pairs} for a gate of synthesis rebuilt behind it
proc build_source {unit source} {
  if {[lindex $source 0] eq "gate"} {
    lassign $source _ master pin pairs
    return [rebuild $unit $master $pin $pairs]
  }
  lassign $source name inverted
  if {$name eq "tie_low" || $name eq "tie_high"} {
    # One tie cell of each kind per unit serves all its constant inputs
    if {[dict exists $::tie_nets $unit,$name]} {
      set net [dict get $::tie_nets $unit,$name]
    } elseif {$name eq "tie_low"} {
      set net [gate $unit TIELOx1 {} L]
    } else {
      set net [gate $unit TIEHIx1 {} H]
    }
    dict set ::tie_nets $unit,$name $net
  } else {
    set net [find_net $name]
  }
  if {$inverted} {
    set net [gate $unit INVx1 [list A $net]]
  }
  return $net
}

proc rebuild {unit master pin pairs} {
  set inputs {}
  foreach {input source} $pairs {
    lappend inputs $input [build_source $unit $source]
  }
  regexp {^(.*)_ASAP7_75t_\w+$} $master -> kind
  return [gate $unit $kind $inputs $pin]
}

proc point {key unit} {
  if {[dict exists $::point_cache $key]} {
    return [dict get $::point_cache $key]
  }
  if {[info exists ::eco_rebuilt($key)]} {
    lassign $::eco_rebuilt($key) master pin pairs
    set net [rebuild $unit $master $pin $pairs]
  } else {
    set net [find_net $::eco_net($key)]
    if {$::eco_inverted($key)} {
      set net [gate $unit INVx1 [list A $net]]
    }
  }
  dict set ::point_cache $key $net
  return $net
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

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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
# Where the response entries read the read value's complement, that net's
# loads take the complement of the merge instead.
foreach bit {12 13 14 15} {
  set key "read_value($bit)"
  set value [point $key $unit]
  set field [gate $unit NOR2x1 [list A $select_n B [lindex $late_n [expr {$bit - 12}]]]]
  set merged [new_net $unit]
  if {$eco_inverted($key) && ![info exists eco_rebuilt($key)]} {
    set load [move_loads [find_net $eco_net($key)] $unit $merged]
    set merge_master NOR2x1_ASAP7_75t_L
  } else {
    set load [move_loads $value $unit $merged]
    set merge_master OR2x2_ASAP7_75t_L
  }
  set inst [odb::dbInst_create $block [master_of $merge_master] "$unit/eco_late_[incr serial]"]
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

# The inverted threshold, straight from the registers: each bit has a
# compare gate in each of the two lanes.
set threshold_n $late_n
for {set index 0} {$index < 8} {incr index} {
  set asking($index)    [point "wh_req($index)" $unit]
  set asking_n($index)  [gate $unit INVx1 [list A $asking($index)] Y SL]
}

# Registers of the change
set alloc_anchor [$block findInst {u_bank_alloc/wh_flight_valid[0]$_SDFF_PP0_}]
if {$alloc_anchor eq "NULL"} {
  error "eco: no in-flight register in the allocator"
}
set alloc_flops {}

# Phase of the cycle, counted from the core reset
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

# The phase flags of intake and wheel ops come straight from registers of
# their own, one copy for each half of the banks, so that the scoreboard
# terms that they gate start from a clock edge. The halves follow the place
# of each bank's terms in the base layout, and the RTL's LATE_HALF names the
# same. A register's output is inverted, so the intake flag's output is high
# in phase 0 and the wheel flag's in phases 2 and 3.
set bank_half_mask 0xF330
set intake_shut_next [gate $unit OA21x2 [list A1 $phase_n(0) A2 $phase_n(1) B $reset]]
set wheel_shut_next  [gate $unit NAND2x1 [list A $reset B $carry]]
foreach half {0 1} {
  set flop [register [format {u_bank_alloc/late_intake_shut\[%d\]$_SDFF_PP0_} $half] $intake_shut_next $alloc_anchor]
  set intake_open($half) [[$flop findITerm QN] getNet]
  lappend alloc_flops $flop
  set flop [register [format {u_bank_alloc/late_wheel_shut\[%d\]$_SDFF_PP1_} $half] $wheel_shut_next $alloc_anchor]
  set wheel_open($half) [[$flop findITerm QN] getNet]
  lappend alloc_flops $flop
}

# Oldest asking op of each lane, whether it is late, and its bank, decoded
# in two halves. The requests settle late, so this side is in SLVT.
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

  # Lateness of the picked entry above LATE_SLOTS: the carry out of its
  # lateness plus the inverted threshold. No pick selects a lateness of 0,
  # which is never above it.
  set late {}
  foreach bit {0 1 2 3} {
    set sources {}
    foreach entry {0 1 2 3} {
      lappend sources [point "wh_late([expr {($lane * 4 + $entry) * 4 + $bit}])" $unit]
    }
    set first [gate $unit AO222x2 [list A1 $pick(0) A2 [lindex $sources 0] B1 $pick(1) B2 [lindex $sources 1] \
                                        C1 $pick(2) C2 [lindex $sources 2]] Y SL]
    lappend late [gate $unit AO21x2 [list A1 $pick(3) A2 [lindex $sources 3] B $first] Y SL]
  }
  set carry [gate $unit AND2x2 [list A [lindex $late 0] B [lindex $threshold_n 0]] Y SL]
  foreach bit {1 2 3} {
    set carry [gate $unit MAJx2 [list A [lindex $late $bit] B [lindex $threshold_n $bit] C $carry] Y SL]
  }
  set found_live [gate $unit AND2x2 [list A $reset B $carry] Y SL]

  foreach bit {0 1 2 3} {
    set bank {}
    foreach entry {0 1 2 3} {
      lappend bank [point "wh_bank([expr {($lane * 4 + $entry) * 4 + $bit}])" $unit]
    }
    set first [gate $unit AO222x2 [list A1 $pick(0) A2 [lindex $bank 0] B1 $pick(1) B2 [lindex $bank 1] \
                                        C1 $pick(2) C2 [lindex $bank 2]] Y SL]
    set chosen(1,$bit) [gate $unit AO21x2 [list A1 $pick(3) A2 [lindex $bank 3] B $first] Y SL]
    set chosen(0,$bit) [gate $unit INVx1 [list A $chosen(1,$bit)] Y SL]
  }
  for {set value 0} {$value < 4} {incr value} {
    set low  [list $chosen([expr {$value & 1}],0) $chosen([expr {$value >> 1}],1)]
    set high [list $chosen([expr {$value & 1}],2) $chosen([expr {$value >> 1}],3)]
    set low_half($lane,$value)  [gate $unit AND3x1 [list A $found_live B [lindex $low 0] C [lindex $low 1]] Y SL]
    set high_half($lane,$value) [gate $unit AND2x2 [list A [lindex $high 0] B [lindex $high 1]] Y SL]
  }
}

# Mark of each bank for the next cycle. A late op marks its bank where an
# intake op is granted the bank in the same cycle, or, for a marked bank, a
# write is booked INTAKE_D cycles ahead. A mark is held through phases 3, 0
# and 1, so it is dropped after phase 1, the one cycle in which both flags
# are set and both flag outputs are low, and in reset.
foreach half {0 1} {
  set drop($half) [gate $unit OAI21x1 [list A1 $intake_open($half) A2 $wheel_open($half) B $reset]]
}
for {set bank 0} {$bank < 16} {incr bank} {
  set half [expr {($bank_half_mask >> $bank) & 1}]
  set flop [register [format {u_bank_alloc/late_mark\[%d\]$_SDFF_PP0_} $bank] "" $alloc_anchor]
  set mark_n($bank) [[$flop findITerm QN] getNet]
  set held [gate $unit NOR2x1 [list A $mark_n($bank) B $drop($half)]]
  set granted [gate $unit OAI21x1 [list A1 $mark_n($bank) A2 [point "write_busy_n($bank)" $unit] \
                                        B [point "intake_booked_n($bank)" $unit]]]
  set low  [expr {$bank & 3}]
  set high [expr {$bank >> 2}]
  attach $flop D [gate $unit AO331x1 [list A1 $low_half(0,$low) A2 $high_half(0,$high) A3 $granted \
                                           B1 $low_half(1,$low) B2 $high_half(1,$high) B3 $granted C $held] Y SL]
  lappend alloc_flops $flop
}

# A marked bank takes no intake op outside phase 0 and no wheel op in
# phases 0 and 1. Both terms enter the scoreboard's per-bank terms, which
# come from registers, so the intake requests keep their paths.
# A load may sit behind buffers that timing repair put on the net.
proc behind_buffers {net from} {
  for {set depth 0} {$depth < 4} {incr depth} {
    if {$net eq $from} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc move_pins {pairs from to} {
  set first ""
  foreach {name pin} $pairs {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no cell $name"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {![behind_buffers $net $from]} {
      error "eco: $name/$pin is not on [$from getName]"
    }
    touch $net
    $iterm disconnect
    $iterm connect $to
    if {$first eq ""} {
      set first $inst
    }
  }
  touch $from
  touch $to
  return $first
}
for {set bank 0} {$bank < 16} {incr bank} {
  set half [expr {($bank_half_mask >> $bank) & 1}]
  foreach side {intake wheel} open [list $intake_open($half) $wheel_open($half)] {
    set term [find_net [set eco_${side}_net($bank)]]
    set gated [gate $unit OA21x2 [list A1 $mark_n($bank) A2 $open B $term] Y SL]
    set inst [lindex $new_cells end]
    set near [move_pins [set eco_${side}_loads($bank)] $term $gated]
    # Loads behind an inverter or buffer that the next state shares get a
    # copy of it on the gated term.
    if {$side eq "intake" && [info exists eco_intake_behind($bank)]} {
      lassign $eco_intake_behind($bank) kind shared moved
      set shared_inst [$block findInst $shared]
      if {$shared_inst eq "NULL"} {
        error "eco: no cell $shared"
      }
      set copy [gate $unit [expr {$kind eq "INV" ? "INVx1" : "BUFx2"}] [list A $gated] Y SL]
      set copy_near [move_pins $moved [[$shared_inst findITerm Y] getNet] $copy]
      dict set pinned [lindex $new_cells end] $copy_near
      if {$near eq ""} {
        set near $shared_inst
      }
    }
    dict set pinned $inst $near
  }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The new registers join the chain of a register beside them, right after
# it, so that chain lengths change by a few cells. A buffer after each new
# register holds the shift path, since neighbouring registers of the change
# sit on different clock leaves. The first of the given registers whose
# output reaches a scan input, directly or through hold buffers, is taken:
# the last register of a chain, or one whose shift path the repair moved to
# another buffer, reaches none.
proc next_scan_input {after} {
  set net [[$after findITerm QN] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set follow ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin    [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SI"} {
        return $iterm
      } elseif {[regexp {^(BUF|HB)} $master] && [string match hold* [[$iterm getInst] getName]]} {
        set follow [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$follow eq ""} break
    set net $follow
  }
  return ""
}

proc splice {flops candidates} {
  set after   ""
  set next_si ""
  foreach name $candidates {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} continue
    set next_si [next_scan_input $inst]
    if {$next_si ne ""} {
      set after $inst
      break
    }
  }
  if {$next_si eq ""} {
    error "eco: none of [llength $candidates] registers from [lindex $candidates 0] on drives a scan input"
  }
  puts "eco: scan chain entered after [$after getName]"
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

set config_chain {}
foreach bit {12 13 14 15 11 10 9 8} {
  lappend config_chain [format {u_config/access_wdata[%d]$_DFFE_PP_} $bit]
}
set alloc_chain {}
for {set index 0} {$index < 16} {incr index} {
  lappend alloc_chain [format {u_bank_alloc/wh_flight_valid[%d]$_SDFF_PP0_} $index]
}
splice $config_flops $config_chain
splice $alloc_flops $alloc_chain

puts "eco: [llength $new_cells] cells added, [dict size $touched] nets touched"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the cells it connects to, new ones
# included, and is then legalized with every other cell locked.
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
