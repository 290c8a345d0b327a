# ============================================================================
# ccu.toml : sign-off of the ccu block
# ============================================================================
include = "signoff/ccu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth/ccu.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's models are replaced by our own: fakeram ORs its writes and the
# fakeregfile model has other ports than its LEF.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Bump sites on a 30 um pitch, VDD and VSS in alternate columns, each over the
# middle of a 4 um M9 strap. The positions follow the frozen outline.
[power]
sources.VDD = [
    ["M9", 223.160, 15.000], ["M9", 223.160, 45.000], ["M9", 223.160, 75.000],
    ["M9", 223.160, 105.000], ["M9", 223.160, 135.000], ["M9", 223.160, 165.000],
    ["M9", 163.160, 15.000], ["M9", 163.160, 45.000], ["M9", 163.160, 75.000],
    ["M9", 163.160, 105.000], ["M9", 163.160, 135.000], ["M9", 163.160, 165.000],
    ["M9", 103.160, 15.000], ["M9", 103.160, 45.000], ["M9", 103.160, 75.000],
    ["M9", 103.160, 105.000], ["M9", 103.160, 135.000], ["M9", 103.160, 165.000],
    ["M9", 43.160, 15.000], ["M9", 43.160, 45.000], ["M9", 43.160, 75.000],
    ["M9", 43.160, 105.000], ["M9", 43.160, 135.000], ["M9", 43.160, 165.000],
]
sources.VSS = [
    ["M9", 253.160, 15.000], ["M9", 253.160, 45.000], ["M9", 253.160, 75.000],
    ["M9", 253.160, 105.000], ["M9", 253.160, 135.000], ["M9", 253.160, 165.000],
    ["M9", 193.160, 15.000], ["M9", 193.160, 45.000], ["M9", 193.160, 75.000],
    ["M9", 193.160, 105.000], ["M9", 193.160, 135.000], ["M9", 193.160, 165.000],
    ["M9", 133.160, 15.000], ["M9", 133.160, 45.000], ["M9", 133.160, 75.000],
    ["M9", 133.160, 105.000], ["M9", 133.160, 135.000], ["M9", 133.160, 165.000],
    ["M9", 73.160, 15.000], ["M9", 73.160, 45.000], ["M9", 73.160, 75.000],
    ["M9", 73.160, 105.000], ["M9", 73.160, 135.000], ["M9", 73.160, 165.000],
    ["M9", 13.160, 15.000], ["M9", 13.160, 45.000], ["M9", 13.160, 75.000],
    ["M9", 13.160, 105.000], ["M9", 13.160, 135.000], ["M9", 13.160, 165.000],
]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the functional ones after the floorplan and are stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
    "enq_data[12]", "enq_data[13]", "enq_data[14]", "enq_data[15]", "enq_data[16]", "enq_data[17]",
    "enq_data[18]", "enq_data[19]", "enq_data[20]", "enq_data[21]", "enq_data[22]", "enq_data[23]",
    "enq_data[24]", "enq_data[25]", "enq_data[26]", "enq_data[27]", "enq_data[28]", "enq_data[29]",
]
reason = "bits 29 to 12 of an enqueue event carry no field and are ignored (specification, section 3.2)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ts_rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous pins, released through ccu_reset_sync in their own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_time_sync.time_gray", "u_time_sync.running"]
reason = "Gray-coded time and ts_running, each bit through a two-stage ccu_sync, bounded to one ts_clk period"

# ----------------------------------------------------------------------------
# Faults for the project's own checks
# ----------------------------------------------------------------------------
[[fault]]
patch   = "tests/cases/four_state_enq_ready_unreset.patch"
command = "make four-state"
says    = "port open in reset"
