# ==============================================================================
# osd_slice.toml   Elimination slice sign-off configuration
# ==============================================================================

include = "signoff/osd_slice.limits.toml"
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
vars = { MODE = "func" }

[[mode]]
name = "bist"
sdc  = ["flow/osd_slice/osd_slice.sdc"]
vars = { MODE = "bist" }

[[mode]]
name = "shift"
sdc  = ["flow/osd_slice/osd_slice.sdc"]
vars = { MODE = "shift" }

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after the floorplan"
