# ==============================================================================
# eco.tcl   Post-route timing and electrical repair of a level
# ==============================================================================

set report_dir $::env(ECO_REPORTS)
set report     [open $report_dir/eco.rpt w]

proc note {text} {
    puts $::report $text
    puts "ECO: $text"
}

proc worst {value} {
    expr {abs($value) > 1e20 ? "none" : [format %+.1f $value]}
}

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
note "design [$block getName], read from $::env(ECO_INPUT)"

# ------------------------------------------------------------------------------
# Extraction and measurement
# ------------------------------------------------------------------------------

# One set of extraction rules serves both corners, so the same file is read
# once for each.
proc extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::report_dir/$name.spef
    read_spef -corner slow $::report_dir/$name.spef
    read_spef -corner fast $::report_dir/$name.spef
}

proc failing_endpoints {delay} {
    llength [find_timing_paths -path_delay $delay -slack_max -0.001 \
        -group_path_count 1000000 -endpoint_path_count 1]
}

# The SDC holds the scan and test inputs by case analysis, and the timer then
# checks no slew or load on their nets, while sign-off checks the limits in
# every mode. The case values are lifted while the limits are checked and
# repaired, and set again for timing.
set case_values {}
set sdc [open $::env(ECO_SDC)]
foreach line [split [read $sdc] \n] {
    if {[regexp {^set_case_analysis\s+(\S+)\s+\[get_ports \{([^\}]+)\}\]} $line -> value port]} {
        lappend case_values $port $value
    }
}
close $sdc

proc lift_cases {} {
    foreach {port value} $::case_values {
        unset_case_analysis [get_ports [string map {[ \\[ ] \\]} $port]]
    }
}

proc restore_cases {} {
    foreach {port value} $::case_values {
        set_case_analysis $value [get_ports [string map {[ \\[ ] \\]} $port]]
    }
}

proc measure {name} {
    set figures [dict create]
    foreach corner {slow fast} {
        dict set figures setup_$corner [worst_slack -max -corner $corner]
        dict set figures hold_$corner  [worst_slack -min -corner $corner]
    }
    dict set figures setup_tns      [total_negative_slack -max]
    dict set figures hold_tns       [total_negative_slack -min]
    dict set figures setup_failing  [failing_endpoints max]
    dict set figures hold_failing   [failing_endpoints min]
    lift_cases
    dict set figures slew           [sta::max_slew_violation_count]
    dict set figures capacitance    [sta::max_capacitance_violation_count]
    dict set figures fanout         [sta::max_fanout_violation_count]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/limits_$name.rpt
    restore_cases

    note ""
    note "slack $name"
    note [format "  setup   slow %8s ps   fast %8s ps   TNS %.1f ps, %d endpoints failing" \
        [worst [dict get $figures setup_slow]] [worst [dict get $figures setup_fast]] \
        [dict get $figures setup_tns] [dict get $figures setup_failing]]
    note [format "  hold    slow %8s ps   fast %8s ps   TNS %.1f ps, %d endpoints failing" \
        [worst [dict get $figures hold_slow]] [worst [dict get $figures hold_fast]] \
        [dict get $figures hold_tns] [dict get $figures hold_failing]]
    note [format "  limits  slew %d, capacitance %d, fanout %d pins over" \
        [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout]]

    report_checks -path_delay max -corner slow -group_path_count 5 -format end > $::report_dir/setup_$name.rpt
    report_checks -path_delay max -corner slow -fields {slew capacitance fanout} -digits 1 >> $::report_dir/setup_$name.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 -format end > $::report_dir/hold_$name.rpt
    report_checks -path_delay min -corner fast -fields {slew capacitance fanout} -digits 1 >> $::report_dir/hold_$name.rpt
    return $figures
}

# Hold counts as missed below a small positive floor, because sign-off has
# read hold up to 2 ps lower than this extraction on the same database.
set hold_floor $::env(ECO_HOLD_FLOOR)

proc clean {figures} {
    foreach key {setup_slow setup_fast} {
        if {[dict get $figures $key] < 0} {
            return 0
        }
    }
    foreach key {hold_slow hold_fast} {
        if {[dict get $figures $key] < $::hold_floor} {
            return 0
        }
    }
    expr {[dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout] == 0}
}

extract before
set before [measure before]

# ------------------------------------------------------------------------------
# Pass-through
# ------------------------------------------------------------------------------

# A clean database is copied, so the finish steps take the router's own bytes.
if {[clean $before]} {
    note ""
    note "nothing to repair: every corner meets setup, hold is $hold_floor ps or more, and no pin is over a limit"
    note "database passed through unchanged to $::env(ECO_OUTPUT)"
    close $report
    file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
    exit
}

# ------------------------------------------------------------------------------
# Snapshot of cells and connections
# ------------------------------------------------------------------------------

proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# A net is routed again when any of its pins changed cell, place or
# orientation, or when it gained or lost a pin.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

remove_fillers
set masters_before    [cell_masters]
set places_before     [cell_places]
set signatures_before [net_signatures]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Only sizing and buffering are allowed, and the clock tree is kept as built.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
note ""
note "repair margins: setup $setup_margin ps, hold $hold_margin ps (hold floor $hold_floor ps)"

global_route -start_incremental

# Nets over a limit
proc over_limit_nets {} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [utl::redirectStringEnd]
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pattern [string map {[ \\[ ] \\]} $name]
        set object [get_pins -quiet $pattern]
        if {$object eq ""} {
            set object [get_ports -quiet $pattern]
        }
        foreach net [get_nets -quiet -of_objects $object] {
            lappend nets [get_full_name $net]
        }
    }
    lsort -unique $nets
}

# The design repair also rebuffers nets that meet every limit, and on the
# routed top it put a weak buffer into a path that then lost 50 ps. Every
# other net is therefore held with dont_touch while the nets over a limit are
# repaired.
lift_cases
set limit_nets [over_limit_nets]
if {[llength $limit_nets]} {
    note "nets over a limit: [join $limit_nets {, }]"
    set held {}
    foreach net [$block getNets] {
        if {![$net isDoNotTouch] && [$net getName] ni $limit_nets} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    repair_design
    foreach net $held {
        $net setDoNotTouch 0
    }
}
restore_cases

if {min([worst_slack -max -corner slow], [worst_slack -max -corner fast]) < 0} {
    repair_timing -setup -setup_margin $setup_margin -sequence sizeup,buffer,vt_swap \
        -skip_last_gasp -verbose
}

if {min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) < $hold_floor} {
    repair_timing -hold -hold_margin $hold_margin -skip_last_gasp -verbose
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

set masters_after [cell_masters]
set added   {}
set resized {}
set removed {}
dict for {name master} $masters_after {
    if {![dict exists $masters_before $name]} {
        lappend added "$name $master"
    } elseif {[dict get $masters_before $name] ne $master} {
        lappend resized "$name [dict get $masters_before $name] -> $master"
    }
}
dict for {name master} $masters_before {
    if {![dict exists $masters_after $name]} {
        lappend removed "$name $master"
    }
}

# Sizing is refused on a locked cell, so the cells are locked only now. The
# repair can still shift a cell that it did not change, and such a cell is
# put back where it stood.
set moved {}
dict for {name place} [cell_places] {
    if {[dict exists $places_before $name] && [dict get $places_before $name] ne $place &&
            [dict get $masters_before $name] eq [dict get $masters_after $name]} {
        set inst [$block findInst $name]
        lassign [dict get $places_before $name] x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        lappend moved $name
    }
}

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] &&
            [dict get $masters_before $name] eq [dict get $masters_after $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------

set rerouted {}
dict for {name signature} [net_signatures] {
    if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $signature} {
        continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
global_route -end_incremental

set route_arguments [list -output_drc $report_dir/eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# A pin that loses its access point (DRT-1231) stops the router on nets that
# the repair never touched. The signal wires are then all removed and routed
# again along the guides that global routing left.
if {[catch {detailed_route {*}$route_arguments} message]} {
    note "detailed route stopped ($message), routing every signal net again"
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route {*}$route_arguments
}

set markers 0
if {[file exists $report_dir/eco_drc.rpt]} {
    set drc [open $report_dir/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
}
set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]

# ------------------------------------------------------------------------------
# Fill and save
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract after
set after [measure after]

write_db $::env(ECO_OUTPUT)

# ------------------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------------------

note ""
note "changes"
note [format "  cells added     %6d" [llength $added]]
note [format "  cells resized   %6d" [llength $resized]]
note [format "  cells removed   %6d" [llength $removed]]
note [format "  cells put back  %6d" [llength $moved]]
note [format "  nets rerouted   %6d" [llength $rerouted]]
note [format "  router markers  %6d" $markers]
note [format "  antenna nets    %6d" $antennas]
note ""
note [format "%-12s %10s %10s" "worst slack" before after]
foreach {label key} {"setup slow" setup_slow "setup fast" setup_fast "hold slow" hold_slow "hold fast" hold_fast} {
    note [format "%-12s %10s %10s" $label [worst [dict get $before $key]] [worst [dict get $after $key]]]
}
if {![clean $after]} {
    note ""
    note "violations remain after the repair"
}

set listing [open $report_dir/eco_changes.txt w]
foreach {title lines} [list added $added resized $resized removed $removed "put back" $moved rerouted $rerouted] {
    puts $listing "# $title"
    puts $listing [join [lsort $lines] \n]
}
close $listing
close $report
