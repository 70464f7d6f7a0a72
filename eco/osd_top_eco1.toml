# ==============================================================================
# osd_top_eco1.toml   Sign-off of ECO 1 on the routed top
# ==============================================================================

include = ["signoff/osd_top.limits.toml", "signoff/osd_top.bumps.toml"]
design  = "designs/osd_top_eco1.json"

[files]
synth = "build/osd_top_eco1/synth/osd_top.v"
def   = "build/osd_top_eco1/final/osd_top.def"
gds   = "build/osd_top_eco1/final/osd_top.gds"

# ------------------------------------------------------------------------------
# Frozen start
# ------------------------------------------------------------------------------

[frozen]
start  = "build/osd_top_eco1/start/osd_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["clkbuf_eco1_max_cycles", "u_regs.max_cycles_q*"]
reason = "ECO 1 adds the 32 MAX_CYCLES flops and their own clock leaf buffer on the register group's branch; no other cell of the tree changes"

# Bounds from the change's size (runs/eco1.rst): 32 flops, their leaf buffer
# and the 173 cells of the synthesized patch, with room for 20 repair
# buffers; no start cell removed or moved; the change's own 348 nets and as
# many again of neighbours that the router moves.
[[goal]]
figure = "cells_added"
min    = 206
max    = 226

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 20

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 700

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/osd_top/osd_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "bist"
sdc  = ["flow/osd_top/osd_top.sdc"]
vars = { MODE = "bist" }

[[mode]]
name = "shift"
sdc  = ["flow/osd_top/osd_top.sdc"]
vars = { MODE = "shift" }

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
# its own sign-off run measured them (runs/signoff.csv, power_mw)
[power]
macro_mw.osd_slice = 56.4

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
