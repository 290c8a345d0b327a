# ============================================================================
# pdn.tcl : rails, straps, M8 and M9 mesh and macro straps
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# M6 and M8 both run east-west. Joined directly, every overlap became a via
# bar across the whole core whose M7 landing cut every vertical M7 track in
# that gcell row, and global routing overflowed along those rows. Narrow M7
# straps carry the current between them instead, with vias only at crossings.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5

# ----------------------------------------------------------------------------
# Bump sites
# ----------------------------------------------------------------------------
# Sites lie on a 30 um grid centred on the die, VDD and VSS in a checkerboard,
# so that every column carries both rails. Each column has a VSS and a VDD
# strap on M9 side by side, both inside the footprint of a 16 um bump, and
# each site lands on the strap of its own rail.
set site_pitch 30.0
set bump_size  16.0
set die        [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns    [expr {int(($die_width - $bump_size) / $site_pitch) + 1}]
set rows       [expr {int(($die_height - $bump_size) / $site_pitch) + 1}]
set site_x0    [expr {round(500.0 * ($die_width - ($columns - 1) * $site_pitch)) / 1000.0}]
set site_y0    [expr {round(500.0 * ($die_height - ($rows - 1) * $site_pitch)) / 1000.0}]
set core_x0    [expr {[[$block getCoreArea] xMin] / double($dbu)}]

set m9_width   4.0
set m9_gap     2.0
set m9_offset  [expr {$site_x0 - ($m9_width + $m9_gap) / 2.0 - $core_x0}]

# ----------------------------------------------------------------------------
# Mesh
# ----------------------------------------------------------------------------
# M8 is as wide as the layer allows (2 um) and 1 um apart, the wide-metal
# spacing, so that every M7 strap meets an M8 strap of its rail every 6 um.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_gap -pitch $site_pitch \
  -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock via arrays break the cut spacing of V6 to V8, so the cut pitches are
# widened to the deck's 0.045 (V6, V7) and 0.057 (V8) plus a margin. V6 and V7
# take their long cut class across the M7 strap, hence the wider first pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro straps
# ----------------------------------------------------------------------------
# Both macros bring VDD and VSS as M4 rails across their whole width. M5
# straps over each macro pick them up and reach the core grid on M6.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}

add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# A bump lands on its strap over the whole footprint, so each site is given
# to sign-off as four points 4 um apart along the strap, which cover it. The
# straps end at their last M8 crossing, so points near the die edge are
# pulled in to stay on metal.
proc strap_under {block net_name x y reach} {
  set dbu [$block getDbUnitsPerMicron]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      set center [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      if {abs($center - $x) > $reach} continue
      if {$y * $dbu < [$wire yMin] || $y * $dbu > [$wire yMax]} continue
      return [list $center [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
  error "pdn: no $net_name strap on M9 under the bump at ($x, $y)"
}

set points [dict create VDD {} VSS {}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$site_x0 + $column * $site_pitch}]
    set y [expr {$site_y0 + $row * $site_pitch}]
    lassign [strap_under $block $net_name $x $y [expr {$bump_size / 2.0}]] strap low high
    set site {}
    foreach step {-6.0 -2.0 2.0 6.0} {
      set point [expr {min(max($y + $step, $low + 2.0), $high - 2.0)}]
      lappend site [format {["M9", %.3f, %.3f]} $strap $point]
    }
    dict lappend points $net_name [join $site {, }]
  }
}

set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
foreach net_name {VDD VSS} {
  puts $sources "sources.$net_name = \["
  foreach site [dict get $points $net_name] {
    puts $sources "    $site,"
  }
  puts $sources "\]"
}
close $sources
