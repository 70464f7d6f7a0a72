# ==============================================================================
# osd_top_1ghz.toml   Top-level sign-off at the 1 GHz grade
# ==============================================================================

include = ["signoff/osd_top_1ghz.limits.toml", "signoff/osd_top.bumps.toml"]
design  = "designs/osd_top.json"

[files]
synth = "build/osd_top/synth/osd_top.v"
def   = "build/osd_top/final/osd_top.def"
gds   = "build/osd_top/final/osd_top.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/osd_top/osd_top.sdc"]
vars = { MODE = "func", GRADE = "1ghz" }

[[mode]]
name = "bist"
sdc  = ["flow/osd_top/osd_top.sdc"]
vars = { MODE = "bist", GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc  = ["flow/osd_top/osd_top.sdc"]
vars = { MODE = "shift", GRADE = "1ghz" }

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.sv"]

[[macro]]
name  = "osd_slice"
lef   = "build/osd_slice/views/osd_slice.lef"
gds   = "build/osd_slice/final/osd_slice.gds"
lib   = { slow = "build/osd_slice/views/osd_slice_slow.lib", fast = "build/osd_slice/views/osd_slice_fast.lib", typical = "build/osd_slice/views/osd_slice_typical.lib" }

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Each slice is a load on the top's grid: its eight macros and its cells, as
# its own 1 GHz sign-off run measured them (runs/signoff.csv, power_mw)
[power]
macro_mw.osd_slice = 66.2
workload           = "test=workload,seed=1 +period_ns=1.0"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# bist_en also passes a synchronizer, but every searched mode holds it by
# case analysis, so it crosses nothing there
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
reason = "reset falls asynchronously and passes the two-stage reset synchronizer"
