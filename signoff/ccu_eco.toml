# ============================================================================
# ccu_eco.toml : sign-off of the ccu block, second stepping
# ============================================================================
include = ["signoff/ccu.limits.toml", "signoff/ccu.common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/1_synth/ccu.v"
def   = "build/eco/6_final.def"
gds   = "build/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Change against the base layout
# ----------------------------------------------------------------------------
# The new registers hang on existing clock leaves, so they are the only new
# sinks of the clock tree. Signals route up to M7, so M8, M9 and the cuts
# V7 and V8 carry supply alone and are frozen whole. The supply wires below
# them share their layers with signals and are compared by
# flow/check_grid.py instead.
[frozen]
start  = "build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["u_config/late_slots*", "u_bank_alloc/late_mark*", "u_bank_alloc/late_phase*",
          "u_bank_alloc/late_intake_shut*", "u_bank_alloc/late_wheel_shut*"]
reason = "the registers of the change are new sinks of the clock tree"

[[goal]]
figure = "cells_added"
max    = 300

[[goal]]
figure = "cells_moved"
max    = 1000
