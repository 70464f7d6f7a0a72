# ==============================================================================
# check_load.tcl   Design, corner, parasitics and mode for a check
# ==============================================================================

# Every setting comes from the environment, because the shell takes no
# arguments after the script. Lists are separated by spaces.
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        puts "CHECK ERROR missing setting $name"
        exit 2
    }
    return $default
}

proc readable {path} {
    if {![file readable $path]} {
        puts "CHECK ERROR cannot read $path"
        exit 2
    }
    return $path
}

# ------------------------------------------------------------------------------
# Layout or netlists
# ------------------------------------------------------------------------------

set check_source [setting CHECK_SOURCE]
switch $check_source {
    odb {
        read_db [readable [setting CHECK_ODB]]
    }
    def {
        foreach lef [setting CHECK_LEFS] {
            read_lef [readable $lef]
        }
        read_def [readable [setting CHECK_DEF]]
    }
    netlist {
        foreach lef [setting CHECK_LEFS] {
            read_lef [readable $lef]
        }
        foreach netlist [setting CHECK_NETLISTS] {
            read_verilog [readable $netlist]
        }
    }
    default {
        puts "CHECK ERROR unknown source $check_source"
        exit 2
    }
}

foreach library [setting CHECK_LIBS] {
    read_liberty [readable $library]
}
# Kept hierarchical, so that each block copy's SPEF reads through its ports
if {$check_source eq "netlist"} {
    link_design -hier [setting CHECK_TOP]
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Each entry is an instance path and a SPEF file, "-" for the level itself.
# Without SPEF the wires are estimated from placement.
set check_spefs [setting CHECK_SPEFS -]
if {$check_spefs eq "-"} {
    source [readable [setting CHECK_LAYER_RC]]
    estimate_parasitics -placement
    puts "CHECK NOTE parasitics estimated from placement"
} else {
    foreach {path spef} $check_spefs {
        if {$path eq "-"} {
            read_spef [readable $spef]
        } else {
            read_spef -path $path [readable $spef]
        }
    }
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# A clock-path slew limit in the SDC is recorded on its way in, so that the
# clock check can measure the tree against it.
set ::clock_slew_limits {}
rename set_max_transition check_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        foreach word $args {
            if {[string is double -strict $word]} {
                lappend ::clock_slew_limits $word
                break
            }
        }
    }
    uplevel 1 [list check_set_max_transition {*}$args]
}

# The port budgets follow the built tree, as in the flow after clock tree
# synthesis. A placed level without a tree keeps ideal clocks there.
set MODE [setting MODE]
set ::clock_tree_built [setting CHECK_TREE 1]
foreach sdc [setting CHECK_SDC] {
    source [readable $sdc]
}
set_propagated_clock [all_clocks]

# Sinks of the tree by kind: flop, macro (a memory) and block (a hardened
# level read as a macro). A cell that drives a clock, such as a clock gate,
# is part of the tree and no sink.
proc clock_sinks {} {
    set blocks [setting CHECK_BLOCKS none]
    set macros [setting CHECK_MACROS none]
    set sinks {flop {} macro {} block {}}
    set pins [all_registers -clock_pins]
    foreach cell [get_cells -hierarchical *] {
        set master [get_property $cell ref_name]
        if {$master in $macros || $master in $blocks} {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[sta::is_clock $pin]} {
                    lappend pins $pin
                }
            }
        }
    }
    set seen {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set cell [$pin instance]
        set drives_clock 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} {
                set drives_clock 1
            }
        }
        if {$drives_clock} {
            continue
        }
        set master [get_property $cell ref_name]
        if {$master in $blocks} {
            dict lappend sinks block $pin
        } elseif {$master in $macros} {
            dict lappend sinks macro $pin
        } else {
            dict lappend sinks flop $pin
        }
    }
    return $sinks
}

# Insertion (latest late arrival) and skew (spread of late arrivals) over
# the flop and macro sinks. A sink without an arrival is named.
proc clock_figures {sinks} {
    set timed {}
    set unclocked {}
    foreach kind {flop macro} {
        foreach pin [dict get $sinks $kind] {
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {$late eq "" || $early eq "" || abs($late) > 1e20} {
                lappend unclocked [get_full_name $pin]
                continue
            }
            lappend timed [list [get_full_name $pin] $early $late]
        }
    }
    puts "CLOCK SINKS flop [llength [dict get $sinks flop]] macro [llength [dict get $sinks macro]]\
          block [llength [dict get $sinks block]] unclocked [llength $unclocked]"
    foreach name [lrange $unclocked 0 4] {
        puts "CLOCK UNCLOCKED $name"
    }

    if {[llength $timed]} {
        set by_late [lsort -real -index 2 $timed]
        set by_early [lsort -real -index 1 $timed]
        set latest [lindex $by_late end]
        set first [lindex $by_late 0]
        set earliest [lindex $by_early 0]
        puts "CLOCK INSERTION [lindex $latest 2] [lindex $latest 0]"
        puts "CLOCK EARLIEST [lindex $earliest 1] [lindex $earliest 0]"
        puts "CLOCK SKEW [expr {[lindex $latest 2] - [lindex $first 2]}] [lindex $latest 0] [lindex $first 0]"
        foreach entry [lrange [lreverse $by_late] 0 2] {
            puts "CLOCK LATE [lindex $entry 2] [lindex $entry 0]"
        }
    }
}

# Drivers whose nets have loads but no parasitics. Unloaded outputs, such
# as an adder's unused carry, need none.
proc report_unannotated {} {
    if {$::check_spefs eq "-"} {
        puts "PARASITICS estimated"
        return
    }
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set loaded {}
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            continue
        }
        foreach net [get_nets -quiet -of_objects $pin] {
            if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                lappend loaded $name
            }
        }
    }
    puts "PARASITICS unannotated [llength $loaded] [lrange $loaded 0 2]"
}
