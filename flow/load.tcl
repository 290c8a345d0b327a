# ============================================================================
# load.tcl : technology, libraries and the stage's database
# ============================================================================

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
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
