# ==============================================================================
# check_macro_paths.tcl   Test logic and slack on the memory paths
# ==============================================================================

source [file join [file dirname [info script]] check_load.tcl]

set block [ord::get_db_block]
set macros [setting CHECK_MACROS]
set select_patterns [setting CHECK_SELECT]

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_memory {inst} {
    expr {[[$inst getMaster] getName] in $::macros}
}

# ------------------------------------------------------------------------------
# Test select nets
# ------------------------------------------------------------------------------

# The select starts at the test_sel register and spreads through buffers and
# inverters. A cell that reads a select net and is no repeater is a test
# multiplexer, whatever shape synthesis gave it.
set select_nets {}
set pending {}
foreach inst [$block getInsts] {
    foreach pattern $select_patterns {
        if {[string match $pattern [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                    lappend pending [$iterm getNet]
                }
            }
        }
    }
}
if {![llength $pending]} {
    puts "CHECK ERROR no register matches the test select $select_patterns"
    exit 2
}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $select_nets [$net getName]]} {
        continue
    }
    dict set select_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [is_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        }
    }
}

proc is_test_mux {inst} {
    if {[is_repeater $inst]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"
            && [dict exists $::select_nets [[$iterm getNet] getName]]} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Multiplexers before each macro input
# ------------------------------------------------------------------------------

# Most test multiplexers on any functional path to the net, found backwards
# through combinational cells. A path that starts in the test logic itself
# is no functional path and gives -1. Select nets count nothing.
set test_patterns [setting CHECK_TEST_LOGIC]
proc is_test_logic {inst} {
    foreach pattern $::test_patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

set mux_depth {}
proc muxes_before {net} {
    set name [$net getName]
    if {[dict exists $::mux_depth $name]} {
        return [dict get $::mux_depth $name]
    }
    dict set ::mux_depth $name -1
    if {[dict exists $::select_nets $name]} {
        return -1
    }
    set most -1
    if {[llength [$net getBTerms]]} {
        set most 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            if {![is_test_logic $inst]} {
                set most [expr {max($most, 0)}]
            }
            continue
        }
        set own [is_test_mux $inst]
        set inputs 0
        foreach input [$inst getITerms] {
            if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
                incr inputs
                set before [muxes_before [$input getNet]]
                if {$before >= 0} {
                    set most [expr {max($most, $own + $before)}]
                }
            }
        }
        if {!$inputs} {
            set most [expr {max($most, 0)}]
        }
    }
    dict set ::mux_depth $name $most
    return $most
}

set inputs 0
set counts {-1 0 0 0 1 0 2 0}
foreach inst [$block getInsts] {
    if {![is_memory $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[regexp {clk} $pin]} {
            continue
        }
        incr inputs
        set depth [muxes_before [$iterm getNet]]
        dict incr counts [expr {min($depth, 2)}]
        if {$depth > 1} {
            puts "MUX EXTRA $depth [$inst getName]/$pin"
        }
    }
}
puts "MUX INPUTS $inputs none [dict get $counts 0] one [dict get $counts 1] more [dict get $counts 2]\
      test_only [dict get $counts -1]"

# ------------------------------------------------------------------------------
# Read data to the first flop
# ------------------------------------------------------------------------------

# Repeaters added by repair are wire, so they are followed and counted.
# Any other cell before a flop's data pin is a miss.
set outputs 0
set repeated 0
set bad 0
foreach inst [$block getInsts] {
    if {![is_memory $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        incr outputs
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        set pending [list [$iterm getNet]]
        set through 0
        while {[llength $pending]} {
            set net [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            if {[llength [$net getBTerms]]} {
                incr bad
                puts "READ PORT $pin"
            }
            foreach load [$net getITerms] {
                if {[$load getIoType] ne "INPUT"} {
                    continue
                }
                set cell [$load getInst]
                set master [$cell getMaster]
                if {[is_repeater $cell]} {
                    incr through
                    foreach out [$cell getITerms] {
                        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                            lappend pending [$out getNet]
                        }
                    }
                } elseif {![$master isSequential] || [$master isBlock]
                          || [[$load getMTerm] getName] ne "D"} {
                    incr bad
                    puts "READ CELL $pin [$cell getName]/[[$load getMTerm] getName] ([$master getName])"
                }
            }
        }
        if {$through} {
            incr repeated
        }
    }
}
puts "READ OUTPUTS $outputs repeated $repeated bad $bad"

# ------------------------------------------------------------------------------
# Slack at every macro signal pin
# ------------------------------------------------------------------------------

set pins 0
set worst_setup 1e30
set worst_hold 1e30
set setup_pin ""
set hold_pin ""
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] ni $macros} {
        continue
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[sta::is_clock $pin] || [get_property $pin direction] ni {input output}} {
            continue
        }
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup eq "" || $hold eq "" || abs($setup) > 1e20 || abs($hold) > 1e20} {
            puts "SLACK UNTIMED [get_full_name $pin]"
            continue
        }
        incr pins
        puts "SLACK PIN $setup $hold [get_full_name $pin]"
        if {$setup < $worst_setup} {
            set worst_setup $setup
            set setup_pin [get_full_name $pin]
        }
        if {$hold < $worst_hold} {
            set worst_hold $hold
            set hold_pin [get_full_name $pin]
        }
    }
}
puts "SLACK WORST $pins $worst_setup $setup_pin $worst_hold $hold_pin"
report_unannotated
puts "CHECK DONE"
