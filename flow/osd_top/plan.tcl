# ==============================================================================
# plan.tcl   Top floorplan dimensions and power straps
# ==============================================================================

# Slice abstract from its master, channels in um
set slice_master  [[ord::get_db] findMaster osd_slice]
set slice_width   [expr {[$slice_master getWidth] / double([[ord::get_db] getDbuPerMicron])}]
set slice_height  [expr {[$slice_master getHeight] / double([[ord::get_db] getDbuPerMicron])}]
set south_channel 8.100
set west_channel  10.260

# Memory places: the matrix RAM stands a gap west of the east slices, the LLR
# and histogram RAMs face it across a pin channel, split at mid-height; the
# pivot table stands on the south edge this far east of the spine's west side.
set pin_channel  16.200
set slice_gap    3.000
set memory_split 2.000
set pivot_offset 20.000

# Width, spacing between VDD and VSS, pitch and offset of the first centre
# line, um. M5, M8 and M9 count from the core edge and M7 from each slice's
# origin. The drop analysis draws a slice's current from the slice's centre
# line, so M7 puts one pair astride that line (67.365 um into the slice). M8
# and M9 are meshes of the widest straps at their least spacing, because all
# current across the die runs on M8 between bump columns.
set straps [dict create \
    M5 {width 0.120 spacing  0.072 pitch  5.400 offset  0.300} \
    M7 {width 0.544 spacing  0.480 pitch  5.400 offset  0.000} \
    M8 {width 2.000 spacing  1.000 pitch  6.000 offset  1.000} \
    M9 {width 2.000 spacing  1.000 pitch  6.000 offset  1.000}]

# The M7 pair centred on the slice centre line
dict set straps M7 offset [format %.3f [expr {fmod($slice_width / 2 - (0.544 + 0.480) / 2, 5.400)}]]

# Bump sites from the die origin, um. VDD and VSS share columns 50 um apart
# and alternate every 25 um along them, so each rail lies on its own 50 um
# grid. The columns pass 4 um from the centre lines of the west and east
# slices.
set bump_pitch  50.0
set bump_column 21.581
set bump_row    18.6
set bump_pad    16.0

# M8 keep-out at the north and south edges of a slice, um. An M8 strap across
# such an edge took stacked vias from the core grid and M7 vias from the
# slice grid in the same place, and their V7 cuts collided.
set slice_edge_clearance 0.600

# Keep-out beside a strap pair for signal pins on the same layer, um
set strap_clearance 0.100
