# ==============================================================================
# tapcell.tcl   Row keep-outs, taps and end caps
# ==============================================================================

# Rows stop 1 um short of a macro on its pin edge and sides and two rows above
# and below, which leaves the pins a clear strip for access wires and hold
# buffers. The 17.28 um collar keeps 15.28 um of row, above the 14 um under
# which a row gets no tap.
set halo_x 1.000
set halo_y 0.540

# Row pieces under 14 um would get no tap, so they are removed. No cell can be
# placed in such a gap, for example between the matrix RAM and a slice.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14.0

tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y

# ------------------------------------------------------------------------------
# Tap check
# ------------------------------------------------------------------------------

# A row segment without a tap leaves its cells unbiased, so stop here rather
# than at the tap rule after placement.
set block [ord::get_db_block]
set taps_at [dict create]
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend taps_at $y $x
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    if {[dict exists $taps_at [$box yMin]]} {
        foreach x [dict get $taps_at [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set tapped 1
                break
            }
        }
    }
    if {!$tapped} {
        utl::error FLW 921 "Row [$row getName] has no tap"
    }
}
