# ==============================================================================
# check_clocks.tcl   Clock tree figures of one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] check_load.tcl]

# ------------------------------------------------------------------------------
# Insertion and skew
# ------------------------------------------------------------------------------

set sinks [clock_sinks]
clock_figures $sinks

# Hardened blocks: the latency at their clock pins, for the budget
foreach pin [dict get $sinks block] {
    puts "CLOCK BLOCK [get_property $pin arrival_max_rise] [get_full_name $pin]"
}

# ------------------------------------------------------------------------------
# Clock-path slew
# ------------------------------------------------------------------------------

if {[llength $::clock_slew_limits]} {
    set limit [tcl::mathfunc::min {*}$::clock_slew_limits]
    set worst 0.0
    set worst_pin ""
    set over 0
    set pins 0
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} {
            continue
        }
        incr pins
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            continue
        }
        if {$slew > $limit} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts "CLOCK SLEW $worst $limit $over $pins $worst_pin"
} else {
    puts "CLOCK SLEW none"
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Physical cells (taps, fill, decaps) count for neither share. Hold buffers
# carry the repair's own name prefix.
set hold_pattern [setting CHECK_HOLD_PATTERN {hold[0-9]*}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIELOW CORE_TIEHIGH CORE_ANTENNACELL}} {
        continue
    }
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
        continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[string match $hold_pattern [lindex [split [$inst getName] /] end]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $cell_area}]
    }
}
puts "CELLS $cells $area $slvt $hold_cells $hold_area"
report_unannotated
puts "CHECK DONE"
