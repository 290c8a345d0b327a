# ============================================================================
# ccu.toml : sign-off of the ccu block, base stepping
# ============================================================================
include = ["signoff/ccu.limits.toml", "signoff/ccu.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth/ccu.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Faults for the project's own checks
# ----------------------------------------------------------------------------
[[fault]]
patch   = "tests/cases/four_state_enq_ready_unreset.patch"
command = "make four-state"
says    = "port open in the initialization sweep"
