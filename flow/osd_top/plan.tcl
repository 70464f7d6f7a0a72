# ==============================================================================
# plan.tcl   Top floorplan dimensions and power straps
# ==============================================================================

# Slice abstract and channels, um
set slice_width   130.032
set slice_height  96.660
set south_channel 8.100
set west_channel  10.260

# Memory places: the matrix RAM stands a gap west of the east slices, the LLR
# and histogram RAMs face it across a pin channel, split at mid-height; the
# pivot table stands on the south edge this far east of the spine's west side.
set pin_channel  16.200
set slice_gap    3.000
set memory_split 2.000
set pivot_offset 20.000
set pivot_width  5.510

# Width, spacing between VDD and VSS, pitch and offset from the core edge, um.
# M9 carries the bumps: each rail every 50 um, VSS 25 um east of VDD. The M8
# pitch and offset keep every M8 strap 0.6 um or more clear of a slice edge,
# and put one VSS strap along each long edge of the pivot RAM. A strap across
# a slice edge took stacked vias from the core grid and M7 vias from the
# slice grid in the same place, and their V7 cuts collided.
set straps [dict create \
    M5 {width 0.120 spacing  0.072 pitch  5.400 offset  0.300} \
    M7 {width 0.544 spacing  0.480 pitch 10.800 offset  2.000} \
    M8 {width 1.600 spacing  1.600 pitch 10.800 offset  1.000} \
    M9 {width 1.600 spacing 23.400 pitch 50.000 offset 24.200}]

# Keep-out beside a strap pair for signal pins on the same layer, um
set strap_clearance 0.100
