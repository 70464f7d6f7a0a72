# ==============================================================================
# straps.tcl   Power strap geometry of the slice grid
# ==============================================================================

# Width, spacing between VDD and VSS, pitch and offset from the core edge, um
set straps [dict create \
    M5 {width 0.120 spacing 0.072 pitch 5.400 offset 0.300} \
    M6 {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}]

# Keep-out beside a strap pair for signal pins on the same layer, um
set strap_clearance 0.100
