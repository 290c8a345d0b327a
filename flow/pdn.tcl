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

# The mesh. Each M9 strap lies under a row of bumps on a 30 um pitch, VDD and
# VSS in turn, so that the feed points fall on wide metal.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4  -pitch 10.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing 26.0 -pitch 60.0 -offset 11.0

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
# Bump sites lie on a 30 um grid, VDD and VSS in alternate columns, each over
# the middle of its M9 strap. Sign-off takes them as the grid's sources.
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      for {set y 15.0} {$y < $die_top} {set y [expr {$y + 30.0}]} {
        if {$y * $dbu > [$wire yMin] && $y * $dbu < [$wire yMax]} {
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources
