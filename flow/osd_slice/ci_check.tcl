# ==============================================================================
# ci_check.tcl   Placement gate on constraints, macros and supplies
# ==============================================================================

set block [ord::get_db_block]
set ::gate_failures {}

proc fail {text} {
    lappend ::gate_failures $text
    puts "CHECK FAIL: $text"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The committed SDC is read once more with its messages kept: a pattern that
# matches nothing reads as a warning, not an error. Reading it again leaves
# the constraints as they were.
utl::redirectStringBegin
read_sdc $::env(GATE_SDC_FILE)
set messages [utl::redirectStringEnd]
foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        fail "constraint: [string trim $line]"
    }
}

# An asynchronous input bounded by set_max_delay has no clocked arrival, so
# the timer lists its first register as unconstrained. Such an endpoint
# passes when a path-delay bound reaches it.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::redirectStringEnd]
set listing 0
foreach line [split $messages \n] {
    if {[regexp -nocase {unconstrained endpoint} $line]} {
        set listing 1
        continue
    }
    if {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
        set bounded 0
        foreach path_end [find_timing_paths -to [get_pins -quiet $name] -path_delay max] {
            if {[$path_end is_path_delay]} {
                set bounded 1
            }
        }
        if {$bounded} {
            puts "CHECK NOTE: $name is bounded by set_max_delay alone"
        } else {
            fail "unconstrained endpoint $name"
        }
        continue
    }
    set listing 0
    if {[regexp -nocase {unclocked|no clock|no input delay|no output delay|loop|multiple clocks} $line]} {
        fail "timing setup: [string trim $line]"
    }
}

# ------------------------------------------------------------------------------
# Placement and macros
# ------------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
}

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies $net
    }
}
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr floating] <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$floating > 10} {
    fail "[expr {$floating - 10}] more supply pins are not on a supply net"
}
foreach net $supplies {
    if {[llength [$net getBTerms]] == 0} {
        fail "supply [$net getName] has no block pin"
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
        fail "supply [$net getName] grid: $message"
    }
}
if {[llength $supplies] < 2} {
    fail "found [llength $supplies] supply nets, expected VDD and VSS"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $::gate_failures]} {
    utl::error FLW 951 "Placement gate failed on [llength $::gate_failures] items"
}
utl::info FLW 952 "Placement gate passed: constraints, placement, [llength $macros] macros, [llength $supplies] supplies"
