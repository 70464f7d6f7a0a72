# ==============================================================================
# pdn_trim.tcl   M8 straps cut back at the slice edges
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clearance [expr {round($slice_edge_clearance * $dbu)}]

# Keep-out bands along the north and south edge of every slice
set slices {}
set bands {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "osd_slice"} {
        continue
    }
    set box [$inst getBBox]
    lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach edge [list [$box yMin] [$box yMax]] {
        lappend bands [list [$box xMin] [expr {$edge - $clearance}] [$box xMax] [expr {$edge + $clearance}]]
    }
}

proc overlaps {box band} {
    lassign $band xl yl xh yh
    expr {[$box xMin] < $xh && $xl < [$box xMax] && [$box yMin] < $yh && $yl < [$box yMax]}
}

proc within_slice {box slices} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach slice $slices {
        lassign $slice xl yl xh yh
        if {$x > $xl && $x < $xh && $y > $yl && $y < $yh} {
            return 1
        }
    }
    return 0
}

proc inside {box xl yl xh yh} {
    expr {[$box xMin] >= $xl && [$box xMax] <= $xh && [$box yMin] >= $yl && [$box yMax] <= $yh}
}

# Each strap in a band loses the part over the slice, with the V7 and V8 cuts
# on that part. The core grid's stacks from M5 beside the slice go too, and
# the slice's own M6 to M7 vias stay.
set cut_straps 0
set cut_shapes 0
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        set straps {}
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
                continue
            }
            set hits {}
            foreach band $bands {
                if {[overlaps $box $band]} {
                    lappend hits $band
                }
            }
            if {[llength $hits] > 0} {
                lappend straps [list $box $hits]
            }
        }

        foreach entry $straps {
            lassign $entry strap hits
            set layer [$strap getTechLayer]
            set xl [$strap xMin]
            set yl [$strap yMin]
            set xh [$strap xMax]
            set yh [$strap yMax]

            set doomed {}
            foreach box [$wire getWires] {
                set in_slice [within_slice $box $slices]
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set bottom [[$via getBottomLayer] getRoutingLevel]
                    set top    [[$via getTopLayer] getRoutingLevel]
                    if {$bottom != 8 && $top != 8 && ($bottom < 5 || $in_slice)} {
                        continue
                    }
                } elseif {[[$box getTechLayer] getName] ni {M6 M7} || $in_slice} {
                    continue
                }
                foreach band $hits {
                    lassign $band band_xl band_yl band_xh band_yh
                    if {[inside $box $band_xl $yl $band_xh $yh]} {
                        lappend doomed $box
                        break
                    }
                }
            }
            foreach box $doomed {
                odb::dbSBox_destroy $box
                incr cut_shapes
            }

            odb::dbSBox_destroy $strap
            set start $xl
            foreach band [lsort -integer -index 0 $hits] {
                lassign $band band_xl band_yl band_xh band_yh
                if {$band_xl > $start} {
                    odb::dbSBox_create $wire $layer $start $yl $band_xl $yh STRIPE
                }
                set start [expr {max($start, $band_xh)}]
            }
            if {$xh > $start} {
                odb::dbSBox_create $wire $layer $start $yl $xh $yh STRIPE
            }
            incr cut_straps
        }
    }
}
puts "pdn_trim: $cut_straps M8 straps cut at slice edges, $cut_shapes vias and pads removed"
