# ==============================================================================
# osd_slice_1ghz.toml   Elimination slice sign-off at the 1 GHz grade
# ==============================================================================

include = "signoff/osd_slice_1ghz.limits.toml"
design  = "designs/osd_slice.json"

[files]
synth = "build/osd_slice/synth/osd_slice.v"
def   = "build/osd_slice/final/osd_slice.def"
gds   = "build/osd_slice/final/osd_slice.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/osd_slice/osd_slice.sdc"]
vars = { MODE = "func", GRADE = "1ghz" }

[[mode]]
name = "bist"
sdc  = ["flow/osd_slice/osd_slice.sdc"]
vars = { MODE = "bist", GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc  = ["flow/osd_slice/osd_slice.sdc"]
vars = { MODE = "shift", GRADE = "1ghz" }

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# The slice is tested where it stands, so the top's macros are simulated too
[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.sv"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The bench clocks at 1.176 ns unless told otherwise, so the workload that
# gives the activity runs at this grade's period
[power]
workload = "test=workload,seed=1 +period_ns=1.0"

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Tied at the top
[[timing.port]]
name      = ["slice_id*"]
modes     = ["func", "bist", "shift"]
input_pct = [0.0, 10.0]

# Registered on both sides: the top takes 60% of the period each way
[[timing.port]]
name       = ["*"]
modes      = ["func", "bist", "shift"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after the floorplan"
