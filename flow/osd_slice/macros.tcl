# ==============================================================================
# macros.tcl   Column-bank macro pairs of the slice
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ------------------------------------------------------------------------------
# Pair geometry
# ------------------------------------------------------------------------------

# Row bank 0 is mirrored so that both macros of a column bank have their pins
# on the collar between them. The pairs stand back to back in a 2 x 2 grid,
# so the pinless edges abut and every collar is wider than the 14 um that a
# row needs to get a tap.
set macro_master [[ord::get_db] findMaster fakeregfile_64x64]
set macro_width  [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set collar_width 17.280
set pair_width   [expr {2 * $macro_width + $collar_width}]

# The regfile pins are M4 bars at 0.012 mod 0.048 from the macro origin. Each
# macro row is moved inward to a multiple of the M4 pitch, so that every pin
# lies on an M4 track and the router finds an access point for it.
set tracks   [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
set m4_pitch [expr {[lindex [$tracks getGridPatternY 0] 2] / double($dbu)}]
set south_y  [expr {ceil($core_bottom / $m4_pitch - 1e-6) * $m4_pitch}]
set north_y  [expr {floor(($core_top - $macro_height) / $m4_pitch + 1e-6) * $m4_pitch}]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
        continue
    }
    set name [$inst getName]
    if {![regexp {u_collar(\d)\.u_bank(\d)\.} $name -> column_bank row_bank]} {
        utl::error FLW 911 "Macro $name is not under a collar and bank"
    }
    set x [expr {$core_left + ($column_bank % 2) * $pair_width + $row_bank * ($macro_width + $collar_width)}]
    set y [expr {$column_bank < 2 ? $south_y : $north_y}]
    set orientation [expr {$row_bank == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    incr placed
}
if {$placed != 8} {
    utl::error FLW 912 "Found $placed column-bank macros, expected 8"
}
