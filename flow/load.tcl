# ============================================================================
# load.tcl : technology, libraries and the stage's database
# ============================================================================

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# Corners of the stage, the slow one first
set corners SS
if {[info exists ::env(STAGE_CORNERS)]} {
  set corners $::env(STAGE_CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(LIBS_$corners) {
    read_liberty $lib
  }
}
set_dont_use $::env(DONT_USE_CELLS)

if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
  source $::env(PNR_HOOK)
}

# The stage before this one, if any
if {[info exists ::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
}
