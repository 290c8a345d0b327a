# ============================================================================
# ccu.common.toml : sign-off settings shared by both steppings
# ============================================================================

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
# Bump sites on a 30 um grid, VDD and VSS in a checkerboard, each given as
# four points along its own rail's 4 um M9 strap under the 16 um bump. The
# positions follow the frozen outline.
[power]
sources.VDD = [
    ["M9", 22.995, 8.160], ["M9", 22.995, 11.290], ["M9", 22.995, 15.290], ["M9", 22.995, 19.290],
    ["M9", 82.995, 8.160], ["M9", 82.995, 11.290], ["M9", 82.995, 15.290], ["M9", 82.995, 19.290],
    ["M9", 142.995, 8.160], ["M9", 142.995, 11.290], ["M9", 142.995, 15.290], ["M9", 142.995, 19.290],
    ["M9", 202.995, 8.160], ["M9", 202.995, 11.290], ["M9", 202.995, 15.290], ["M9", 202.995, 19.290],
    ["M9", 262.995, 8.160], ["M9", 262.995, 11.290], ["M9", 262.995, 15.290], ["M9", 262.995, 19.290],
    ["M9", 52.995, 37.290], ["M9", 52.995, 41.290], ["M9", 52.995, 45.290], ["M9", 52.995, 49.290],
    ["M9", 112.995, 37.290], ["M9", 112.995, 41.290], ["M9", 112.995, 45.290], ["M9", 112.995, 49.290],
    ["M9", 172.995, 37.290], ["M9", 172.995, 41.290], ["M9", 172.995, 45.290], ["M9", 172.995, 49.290],
    ["M9", 232.995, 37.290], ["M9", 232.995, 41.290], ["M9", 232.995, 45.290], ["M9", 232.995, 49.290],
    ["M9", 22.995, 67.290], ["M9", 22.995, 71.290], ["M9", 22.995, 75.290], ["M9", 22.995, 79.290],
    ["M9", 82.995, 67.290], ["M9", 82.995, 71.290], ["M9", 82.995, 75.290], ["M9", 82.995, 79.290],
    ["M9", 142.995, 67.290], ["M9", 142.995, 71.290], ["M9", 142.995, 75.290], ["M9", 142.995, 79.290],
    ["M9", 202.995, 67.290], ["M9", 202.995, 71.290], ["M9", 202.995, 75.290], ["M9", 202.995, 79.290],
    ["M9", 262.995, 67.290], ["M9", 262.995, 71.290], ["M9", 262.995, 75.290], ["M9", 262.995, 79.290],
    ["M9", 52.995, 97.290], ["M9", 52.995, 101.290], ["M9", 52.995, 105.290], ["M9", 52.995, 109.290],
    ["M9", 112.995, 97.290], ["M9", 112.995, 101.290], ["M9", 112.995, 105.290], ["M9", 112.995, 109.290],
    ["M9", 172.995, 97.290], ["M9", 172.995, 101.290], ["M9", 172.995, 105.290], ["M9", 172.995, 109.290],
    ["M9", 232.995, 97.290], ["M9", 232.995, 101.290], ["M9", 232.995, 105.290], ["M9", 232.995, 109.290],
    ["M9", 22.995, 127.290], ["M9", 22.995, 131.290], ["M9", 22.995, 135.290], ["M9", 22.995, 139.290],
    ["M9", 82.995, 127.290], ["M9", 82.995, 131.290], ["M9", 82.995, 135.290], ["M9", 82.995, 139.290],
    ["M9", 142.995, 127.290], ["M9", 142.995, 131.290], ["M9", 142.995, 135.290], ["M9", 142.995, 139.290],
    ["M9", 202.995, 127.290], ["M9", 202.995, 131.290], ["M9", 202.995, 135.290], ["M9", 202.995, 139.290],
    ["M9", 262.995, 127.290], ["M9", 262.995, 131.290], ["M9", 262.995, 135.290], ["M9", 262.995, 139.290],
    ["M9", 52.995, 157.290], ["M9", 52.995, 161.290], ["M9", 52.995, 165.290], ["M9", 52.995, 168.160],
    ["M9", 112.995, 157.290], ["M9", 112.995, 161.290], ["M9", 112.995, 165.290], ["M9", 112.995, 168.160],
    ["M9", 172.995, 157.290], ["M9", 172.995, 161.290], ["M9", 172.995, 165.290], ["M9", 172.995, 168.160],
    ["M9", 232.995, 157.290], ["M9", 232.995, 161.290], ["M9", 232.995, 165.290], ["M9", 232.995, 168.160],
]
sources.VSS = [
    ["M9", 46.995, 7.290], ["M9", 46.995, 11.290], ["M9", 46.995, 15.290], ["M9", 46.995, 19.290],
    ["M9", 106.995, 7.290], ["M9", 106.995, 11.290], ["M9", 106.995, 15.290], ["M9", 106.995, 19.290],
    ["M9", 166.995, 7.290], ["M9", 166.995, 11.290], ["M9", 166.995, 15.290], ["M9", 166.995, 19.290],
    ["M9", 226.995, 7.290], ["M9", 226.995, 11.290], ["M9", 226.995, 15.290], ["M9", 226.995, 19.290],
    ["M9", 16.995, 37.290], ["M9", 16.995, 41.290], ["M9", 16.995, 45.290], ["M9", 16.995, 49.290],
    ["M9", 76.995, 37.290], ["M9", 76.995, 41.290], ["M9", 76.995, 45.290], ["M9", 76.995, 49.290],
    ["M9", 136.995, 37.290], ["M9", 136.995, 41.290], ["M9", 136.995, 45.290], ["M9", 136.995, 49.290],
    ["M9", 196.995, 37.290], ["M9", 196.995, 41.290], ["M9", 196.995, 45.290], ["M9", 196.995, 49.290],
    ["M9", 256.995, 37.290], ["M9", 256.995, 41.290], ["M9", 256.995, 45.290], ["M9", 256.995, 49.290],
    ["M9", 46.995, 67.290], ["M9", 46.995, 71.290], ["M9", 46.995, 75.290], ["M9", 46.995, 79.290],
    ["M9", 106.995, 67.290], ["M9", 106.995, 71.290], ["M9", 106.995, 75.290], ["M9", 106.995, 79.290],
    ["M9", 166.995, 67.290], ["M9", 166.995, 71.290], ["M9", 166.995, 75.290], ["M9", 166.995, 79.290],
    ["M9", 226.995, 67.290], ["M9", 226.995, 71.290], ["M9", 226.995, 75.290], ["M9", 226.995, 79.290],
    ["M9", 16.995, 97.290], ["M9", 16.995, 101.290], ["M9", 16.995, 105.290], ["M9", 16.995, 109.290],
    ["M9", 76.995, 97.290], ["M9", 76.995, 101.290], ["M9", 76.995, 105.290], ["M9", 76.995, 109.290],
    ["M9", 136.995, 97.290], ["M9", 136.995, 101.290], ["M9", 136.995, 105.290], ["M9", 136.995, 109.290],
    ["M9", 196.995, 97.290], ["M9", 196.995, 101.290], ["M9", 196.995, 105.290], ["M9", 196.995, 109.290],
    ["M9", 256.995, 97.290], ["M9", 256.995, 101.290], ["M9", 256.995, 105.290], ["M9", 256.995, 109.290],
    ["M9", 46.995, 127.290], ["M9", 46.995, 131.290], ["M9", 46.995, 135.290], ["M9", 46.995, 139.290],
    ["M9", 106.995, 127.290], ["M9", 106.995, 131.290], ["M9", 106.995, 135.290], ["M9", 106.995, 139.290],
    ["M9", 166.995, 127.290], ["M9", 166.995, 131.290], ["M9", 166.995, 135.290], ["M9", 166.995, 139.290],
    ["M9", 226.995, 127.290], ["M9", 226.995, 131.290], ["M9", 226.995, 135.290], ["M9", 226.995, 139.290],
    ["M9", 16.995, 157.290], ["M9", 16.995, 161.290], ["M9", 16.995, 165.290], ["M9", 16.995, 169.290],
    ["M9", 76.995, 157.290], ["M9", 76.995, 161.290], ["M9", 76.995, 165.290], ["M9", 76.995, 169.290],
    ["M9", 136.995, 157.290], ["M9", 136.995, 161.290], ["M9", 136.995, 165.290], ["M9", 136.995, 169.290],
    ["M9", 196.995, 157.290], ["M9", 196.995, 161.290], ["M9", 196.995, 165.290], ["M9", 196.995, 169.290],
    ["M9", 256.995, 157.290], ["M9", 256.995, 161.290], ["M9", 256.995, 165.290], ["M9", 256.995, 169.290],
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
# Goals
# ----------------------------------------------------------------------------
# Throughput with every queue parked after every visit, from the parking run
[[goal]]
figure = "bench_parked_returns_per_cycle"
min    = 1.8

[[goal]]
figure = "bench_parked_requests_per_cycle"
min    = 1.8
