# ==============================================================================
# cts_finish.tcl   Macro clock pins, port budgets and repair after the tree
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------------------

# A regfile clock pin loads 25 fF, as much as fifty flops, so a macro gets a
# strong buffer of its own. It hangs on the parent net of the nearest leaf
# buffer of the free-running tree, which gives the macro about the arrival of
# the flops around it. Leaves behind a clock gate are never used, because the
# gate would stop the macro clock.
proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc free_running {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [input_net $driver]
    }
    return 0
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$driver ne "" && $registers > 0 && [string match BUF* [[$driver getMaster] getName]] \
            && [free_running $net]} {
        lappend leaves [list $driver {*}[center [$driver getBBox]]]
    }
}
if {![llength $leaves]} {
    utl::error FLW 982 "No free-running leaf of the clock tree was found"
}

set macro_pins [dict create]
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name
    dict lappend macro_pins $inst_name $pin_name
}

set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set count 0
dict for {inst_name pin_names} $macro_pins {
    set inst [$block findInst $inst_name]
    lassign [center [[$inst findITerm [lindex $pin_names 0]] getBBox]] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf driver leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }

    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$count]
    set net [odb::dbNet_create $block clknet_macro_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [input_net $best]
    [$buffer findITerm Y] connect $net
    foreach pin_name $pin_names {
        [$inst findITerm $pin_name] connect $net
    }

    # The pins face the collar, so the buffer goes just past the row halo
    set box [$inst getBBox]
    set offset [expr {2 * $dbu}]
    set buffer_x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $offset : [$box xMax] + $offset / 2}]
    $buffer setLocation [expr {round($buffer_x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 983 [format "%s clocked by %s beside leaf %s (%.1f um)" \
        $inst_name [$buffer getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    incr count
}
global_connect

# ------------------------------------------------------------------------------
# Clock pin
# ------------------------------------------------------------------------------

# The root net keeps the default rule. The tree's double-width wire met the
# minimum-width M6 pin at the die edge and broke the width table there.
set clock_net [[$block findBTerm clk] getNet]
$clock_net setNonDefaultRule NULL

# ------------------------------------------------------------------------------
# Port budgets against the built tree
# ------------------------------------------------------------------------------

# The SDC is read again with the tree built, so the port delays count from
# the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_timing_helper

# The flow times the functional mode, where case analysis turns the scan
# paths off, so shift would get no hold buffers. The case values on the scan
# ports are lifted for one hold repair, with the scan inputs arriving at the
# mean clock arrival, and the SDC is then read again.
set scan_ports [get_ports {scan_en scan_in*}]
unset_case_analysis $scan_ports
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_in*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
