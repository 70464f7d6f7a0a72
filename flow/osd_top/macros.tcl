# ==============================================================================
# macros.tcl   Slices and top memories around the spine
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set left   [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set right  [expr {[$core xMax] / double($dbu)}]
set top    [expr {[$core yMax] / double($dbu)}]

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

# Two slices on each side of the spine, every spine edge facing it. The south
# channel carries the clock trunk from the pin at the southwest corner, and
# the west channel carries the BP stream from the west pins.
# Each slice is moved onto the M6 track grid so that its pins, mirrored or
# not, fall on the top's tracks: pitch p and offset o give an origin at 0 mod p
# for R0 and MY, and at 2o - H mod p for MX and R180.
set tracks [$block findTrackGrid [[[ord::get_db] getTech] findLayer M6]]
lassign [$tracks getGridPatternY 0] offset count pitch
set pitch  [expr {$pitch / double($dbu)}]
set offset [expr {$offset / double($dbu)}]
set mirror_phase [expr {fmod(2 * $offset - $slice_height + 100 * $pitch, $pitch)}]

set south_row [expr {ceil(($bottom + $south_channel) / $pitch - 1e-6) * $pitch}]
set north_row [expr {floor(($top - $slice_height - $mirror_phase) / $pitch + 1e-6) * $pitch + $mirror_phase}]

set slices [dict create \
    u_slice0 [list $left $south_row R0] \
    u_slice1 [list [expr {$right - $slice_width}] $south_row MY] \
    u_slice2 [list $left $north_row MX] \
    u_slice3 [list [expr {$right - $slice_width}] $north_row R180]]
dict for {name place} $slices {
    lassign $place x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# The matrix RAM stands beside the east slices with its pins facing west,
# flush with the top edge. The gap to the slices leaves M2 and M4 free where
# the slice pins leave their edge, since the RAM blocks M1 to M4. The LLR and histogram RAMs face it across the pin
# channel, split at the height of the west channel so that the BP stream
# crosses the spine between them.
# The macro sits inside its wrapper, whose name is joined to the macro's by a
# dot in a flat netlist and by a slash where synthesis kept the wrapper.
proc memory_name {block wrapper} {
    foreach separator {/ .} {
        if {[$block findInst $wrapper${separator}u_macro] ne "NULL"} {
            return $wrapper${separator}u_macro
        }
    }
    utl::error FLW 913 "No memory macro under $wrapper"
}

# Memory sizes from their masters
foreach wrapper {u_ram_matrix u_ram_llr u_ram_hist u_ram_pivot} {
    set master [[$block findInst [memory_name $block $wrapper]] getMaster]
    dict set width  $wrapper [expr {[$master getWidth] / double($dbu)}]
    dict set height $wrapper [expr {[$master getHeight] / double($dbu)}]
}

set spine_east [expr {$right - $slice_width}]
set matrix_x   [expr {$spine_east - $slice_gap - [dict get $width u_ram_matrix]}]
set middle     [expr {($south_row + $slice_height + $north_row) / 2.0}]

# Memory pins are M4 bars on the M4 track pattern inside the macro, so every
# memory origin is put on a multiple of the M4 pitch.
set tracks [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
set m4_pitch [expr {[lindex [$tracks getGridPatternY 0] 2] / double($dbu)}]

set memories [dict create \
    u_ram_matrix [list $matrix_x [expr {$top - [dict get $height u_ram_matrix]}] R0 down] \
    u_ram_llr    [list [expr {$matrix_x - $pin_channel - [dict get $width u_ram_llr]}] [expr {$middle - $memory_split - [dict get $height u_ram_llr]}] MY down] \
    u_ram_hist   [list [expr {$matrix_x - $pin_channel - [dict get $width u_ram_hist]}] [expr {$middle + $memory_split}] MY up] \
    u_ram_pivot  [list [expr {$left + $slice_width + $pivot_offset}] $bottom R0 up]]
dict for {wrapper place} $memories {
    set name [memory_name $block $wrapper]
    lassign $place x y orientation direction
    set steps [expr {$y / $m4_pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    place_macro -macro_name $name -location [list $x [expr {$steps * $m4_pitch}]] \
        -orientation $orientation -exact
}
