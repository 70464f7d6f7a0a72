# ==============================================================================
# pins.tcl   Slice pins on the spine-facing edge
# ==============================================================================

source [file join [file dirname [info script]] straps.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_top   [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# ------------------------------------------------------------------------------
# Free M6 tracks
# ------------------------------------------------------------------------------

# Tracks under the M6 strap pairs are left out, so that every pin can leave
# the edge on M6 without a jog around the grid.
set layer [$tech findLayer M6]
set grid  [$block findTrackGrid $layer]
set m6    [dict get $straps M6]
set band_low  [expr {[dict get $m6 offset] - $strap_clearance}]
set band_high [expr {[dict get $m6 offset] + 2 * [dict get $m6 width] + [dict get $m6 spacing] + $strap_clearance}]
set edge_margin 1.0

set free_tracks {}
foreach track [$grid getGridY] {
    set y [expr {$track / double($dbu)}]
    set phase [expr {fmod($y - $core_bottom, [dict get $m6 pitch])}]
    if {$phase >= $band_low && $phase <= $band_high} {
        continue
    }
    if {$y < $edge_margin || $y > $die_top - $edge_margin} {
        continue
    }
    lappend free_tracks $y
}

# ------------------------------------------------------------------------------
# Pin groups
# ------------------------------------------------------------------------------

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

# South half from the edge, north half from the clock. The broadcast bus is
# alone above the clock, because it fans out to every collar.
set south_pins [pins_of $block {scan_* bist_* ctl_* rst_n slice_id* sc_* own_*}]
set north_pins [pins_of $block {bc_*}]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set pin_length 0.400
set pin_width  0.032
set clock_y    [expr {$die_top / 2.0}]
set gap        0.5

proc spread {names tracks} {
    set count [llength $names]
    set slots [llength $tracks]
    if {$count > $slots} {
        utl::error FLW 901 "$count pins need more than the $slots free M6 tracks"
    }
    set placed {}
    for {set i 0} {$i < $count} {incr i} {
        set slot [expr {int(($i + 0.5) * $slots / double($count))}]
        lappend placed [lindex $names $i] [lindex $tracks $slot]
    }
    return $placed
}

set south_tracks {}
set north_tracks {}
set clock_track [lindex $free_tracks 0]
foreach y $free_tracks {
    if {abs($y - $clock_y) < abs($clock_track - $clock_y)} {
        set clock_track $y
    }
    if {$y < $clock_y - $gap} {
        lappend south_tracks $y
    } elseif {$y > $clock_y + $gap} {
        lappend north_tracks $y
    }
}

set x [expr {$die_right - $pin_length / 2.0}]
# The clock pin has the width of the others. A double-width pin is no width
# of the M6 width table and failed the router's check.
place_pin -pin_name clk -layer M6 -location [list $x $clock_track] \
    -pin_size [list $pin_length $pin_width] -force_to_die_boundary
foreach {name y} [concat [spread $south_pins $south_tracks] [spread $north_pins $north_tracks]] {
    place_pin -pin_name $name -layer M6 -location [list $x $y] \
        -pin_size [list $pin_length $pin_width] -force_to_die_boundary
}


set placed [concat clk $south_pins $north_pins]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
        utl::error FLW 903 "Pin [$bterm getName] belongs to no pin group"
    }
}

utl::info FLW 902 "Placed [llength $placed] slice pins on the east edge, clock at y $clock_track"
