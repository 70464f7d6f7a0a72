# ==============================================================================
# picture.tcl   Layout picture of a placed or routed level
# ==============================================================================

# Run under openroad -gui with QT_QPA_PLATFORM=offscreen. PICTURE_LEFS lists
# the technology LEF first.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
              [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# ------------------------------------------------------------------------------
# Display
# ------------------------------------------------------------------------------

gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible true
}
# Supplies hide the cells, so they are drawn only for a grid picture.
set grid [expr {[info exists ::env(PICTURE_GRID)] && $::env(PICTURE_GRID)}]
gui::set_display_controls "Nets/Power" visible $grid
gui::set_display_controls "Nets/Ground" visible $grid
# A routed level shows its clock nets, drawn over the cells.
set routed [expr {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)}]
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible $routed
gui::set_display_controls "Instances/*" visible true
# Fill cells hide the logic, so physical cells are left out.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# The eight largest modules of the first hierarchy level get a highlight
# color each. Macros and blocks are left plain.
set groups [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set group [lindex [split $name .] 0]
    if {$group ne $name && ![[$inst getMaster] isBlock]} {
        dict lappend groups $group $name
    }
}
set sizes {}
dict for {group names} $groups {
    lappend sizes [list $group [llength $names]]
}
set color 0
foreach entry [lrange [lsort -integer -decreasing -index 1 $sizes] 0 7] {
    foreach name [dict get $groups [lindex $entry 0]] {
        gui::highlight_inst $name $color
    }
    puts "highlight $color: [lindex $entry 0] ([lindex $entry 1] cells)"
    incr color
}

# The area must be given, because the off-screen view has no size of its own.
save_image -area $area -width $width $::env(PICTURE_PNG)
exit
