# ==============================================================================
# pins.tcl   Top pins on the west and south edges
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set spine_west  [expr {$core_left + $slice_width}]
set spine_east  [expr {$core_right - $slice_width}]
set channel_low [expr {$core_bottom + $south_channel + $slice_height}]

proc bus_order {a b} {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $a -> name_a bit_a
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $b -> name_b bit_b
    if {$name_a ne $name_b} {
        return [string compare $name_a $name_b]
    }
    return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

proc pins_of {block patterns} {
    set found {}
    foreach pattern $patterns {
        set names {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
        lappend found {*}[lsort -command bus_order $names]
    }
    return $found
}

# Tracks of a layer between two coordinates, less those under its straps
proc free_tracks {block layer_name low high straps clearance} {
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
        set origin [expr {[$core yMin] / double($dbu)}]
    } else {
        set tracks [$grid getGridX]
        set origin [expr {[$core xMin] / double($dbu)}]
    }
    set free {}
    foreach track $tracks {
        set position [expr {$track / double($dbu)}]
        if {$position < $low || $position > $high} {
            continue
        }
        if {[dict exists $straps $layer_name]} {
            set strap [dict get $straps $layer_name]
            set phase [expr {fmod($position - $origin, [dict get $strap pitch])}]
            set band_low  [expr {[dict get $strap offset] - $clearance}]
            set band_high [expr {[dict get $strap offset] + 2 * [dict get $strap width] + [dict get $strap spacing] + $clearance}]
            if {$phase >= $band_low && $phase <= $band_high} {
                continue
            }
        }
        lappend free $position
    }
    return $free
}

proc spread {names tracks} {
    set count [llength $names]
    set slots [llength $tracks]
    if {$count > $slots} {
        utl::error FLW 901 "$count pins need more than the $slots free tracks"
    }
    set placed {}
    for {set i 0} {$i < $count} {incr i} {
        lappend placed [lindex $names $i] [lindex $tracks [expr {int(($i + 0.5) * $slots / double($count))}]]
    }
    return $placed
}

set pin_length 0.400
set pin_width  0.024
set die [$block getDieArea]
set die_left   [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]

# ------------------------------------------------------------------------------
# West edge: BP stream in the west channel
# ------------------------------------------------------------------------------

set stream [pins_of $block {bp_valid bp_ready bp_last bp_data*}]
set tracks [free_tracks $block M4 [expr {$channel_low + 1.0}] [expr {$channel_low + $west_channel - 1.0}] $straps $strap_clearance]
set x [expr {$die_left + $pin_length / 2.0}]
foreach {name y} [spread $stream $tracks] {
    place_pin -pin_name $name -layer M4 -location [list $x $y] \
        -pin_size [list $pin_length $pin_width] -force_to_die_boundary
}

# ------------------------------------------------------------------------------
# South edge: clock at the corner, the rest under the spine
# ------------------------------------------------------------------------------

# The pivot table stands on the south edge, so no pin is put under it.
set pivot_left  [expr {$spine_west + $pivot_offset - 1.0}]
set pivot_width [expr {[[[ord::get_db] findMaster fakeram7_64x21] getWidth] / double($dbu)}]
set pivot_right [expr {$spine_west + $pivot_offset + $pivot_width + 1.0}]
set y [expr {$die_bottom + $pin_length / 2.0}]
set clock_track [lindex [free_tracks $block M5 [expr {$core_left + 1.5}] [expr {$core_left + 4.0}] $straps $strap_clearance] 0]
# The clock pin has the width of the others, because a double-width M5 pin
# is no width of the width table and failed the router's check.
place_pin -pin_name clk -layer M5 -location [list $clock_track $y] \
    -pin_size [list $pin_width $pin_length] -force_to_die_boundary

set south [pins_of $block {rst_n bist_* reg_* corr_* scan_*}]
set tracks {}
foreach position [free_tracks $block M5 [expr {$spine_west + 1.0}] [expr {$spine_east - 1.0}] $straps $strap_clearance] {
    if {$position < $pivot_left || $position > $pivot_right} {
        lappend tracks $position
    }
}
foreach {name x} [spread $south $tracks] {
    place_pin -pin_name $name -layer M5 -location [list $x $y] \
        -pin_size [list $pin_width $pin_length] -force_to_die_boundary
}

set placed [concat $stream clk $south]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
        utl::error FLW 903 "Pin [$bterm getName] belongs to no pin group"
    }
}
utl::info FLW 902 "Placed [llength $stream] west and [expr {[llength $south] + 1}] south pins"
