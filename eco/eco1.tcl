# ==============================================================================
# eco1.tcl   ECO 1: MAX_CYCLES into the routed top
# ==============================================================================

set report_dir $::env(ECO1_REPORTS)
set report     [open $report_dir/eco1.rpt w]

proc note {text} {
    puts $::report $text
    puts "ECO1: $text"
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

read_db $::env(ECO1_START)
read_sdc $::env(ECO1_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
note "design [$block getName], read from $::env(ECO1_START)"

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name in the database"
    }
    return $inst
}

proc pin_net {name pin} {
    set net [[[find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "pin $name/$pin is not connected"
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Timing of the register read path before the change
# ------------------------------------------------------------------------------

# One set of extraction rules serves both corners, so the release's SPEF is
# read for each.
read_spef -corner slow $::env(ECO1_SPEF)
read_spef -corner fast $::env(ECO1_SPEF)

proc report_paths {name} {
    set file $::report_dir/paths_$name.rpt
    set rdata [get_pins -quiet {u_regs.rdata_q*/D}]
    set max   [get_pins -quiet {u_regs.max_cycles_q*/D}]
    report_checks -path_delay max -corner slow -to $rdata -fields {slew capacitance} -digits 1 > $file
    report_checks -path_delay min -corner fast -to $rdata -fields {slew capacitance} -digits 1 >> $file
    if {[llength $max]} {
        report_checks -path_delay max -corner slow -to $max -fields {slew capacitance} -digits 1 >> $file
        report_checks -path_delay min -corner fast -to $max -fields {slew capacitance} -digits 1 >> $file
        report_checks -path_delay max -corner slow -from [get_pins {u_regs.max_cycles_q*/CLK}] \
            -fields {slew capacitance} -digits 1 >> $file
        report_checks -path_delay min -corner fast -from [get_pins {u_regs.max_cycles_q*/CLK}] \
            -fields {slew capacitance} -digits 1 >> $file
    }
    note [format "register read path %-7s setup slow %+.1f ps, hold fast %+.1f ps" $name \
        [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $rdata] 0] slack] \
        [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $rdata] 0] slack]]
    if {[llength $max]} {
        note [format "MAX_CYCLES inputs  %-7s setup slow %+.1f ps, hold fast %+.1f ps" $name \
            [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $max] 0] slack] \
            [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $max] 0] slack]]
    }
}

report_paths before

# ------------------------------------------------------------------------------
# Snapshot for the change list
# ------------------------------------------------------------------------------

proc net_signatures {} {
    set signatures [dict create]
    foreach net [$::block getNets] {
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

set signatures_before [net_signatures]

global_route -start_incremental

# ------------------------------------------------------------------------------
# Cells of the change
# ------------------------------------------------------------------------------

# The changed logic was synthesized on its own; its netlist is read here as
# a list of cells and connections.
set netlist [open $::env(ECO1_PATCH)]
set text    [read $netlist]
close $netlist
set patch_cells {}
foreach {match master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set connections {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*([^)\s]*)\s*\)} $pins] {
        lappend connections $pin $net
    }
    lappend patch_cells [list $master $name $connections]
}
if {[llength $patch_cells] == 0} {
    error "no cells read from $::env(ECO1_PATCH)"
}

# Released nets that the change reads, by the pins that carry them
set port_nets [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
    dict set port_nets cycles_next\[$bit\] [pin_net "u_regs.cycles_q\\\[$bit\\\]\$_SDFFE_PP0P_" D]
    dict set port_nets rdata_next\[$bit\]  [pin_net "u_regs.rdata_q\\\[$bit\\\]\$_SDFF_PP0_" D]
    dict set port_nets cycles_n\[$bit\]    [pin_net "u_regs.cycles_q\\\[$bit\\\]\$_SDFFE_PP0P_" QN]
}
dict set port_nets busy_n      [pin_net {u_regs.busy_q$_SDFFE_PP0P_} QN]
dict set port_nets start_next  [pin_net {u_ingress.ctl_clear$_SDFF_PP0_} D]
dict set port_nets ack_n       [pin_net {u_regs.ack_q$_SDFF_PP0_} QN]
dict set port_nets out_valid_n [pin_net {u_egress.out_valid_q$_SDFFE_PP0P_} QN]
dict set port_nets out_last_n  [pin_net {u_egress.out_data_q\[15\]$_SDFFE_PP0P_} QN]

# Ports are read behind their input buffers
proc buffered_port {name} {
    set net [[$::block findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        error "port $name has [llength $loads] loads"
    }
    set buffer [[lindex $loads 0] getInst]
    return [[$buffer findITerm Y] getNet]
}
dict set port_nets reg_req    [buffered_port reg_req]
dict set port_nets reg_we     [buffered_port reg_we]
dict set port_nets corr_ready [buffered_port corr_ready]
for {set bit 0} {$bit < 8} {incr bit} {
    dict set port_nets reg_addr\[$bit\] [buffered_port reg_addr\[$bit\]]
}

# ------------------------------------------------------------------------------
# ECO region
# ------------------------------------------------------------------------------

# The new cells go beside the register port logic. The fill of a window
# around its center is removed, and the window grows until the free area is
# three times that of the new cells.
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string match {u_regs.rdata_q*} [$inst getName]] || [string match {u_regs.cycles_q*} [$inst getName]]} {
        lassign [center $inst] x y
        lappend xs $x
        lappend ys $y
    }
}
set region_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
set region_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]

set flop_master   [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set leaf_buffer   [[[[pin_net "u_regs.cycles_q\\\[0\\\]\$_SDFFE_PP0P_" CLK] getFirstOutput] getInst] getMaster]
set needed_area   [expr {32 * [$flop_master getWidth] * [$flop_master getHeight] +
                         [$leaf_buffer getWidth] * [$leaf_buffer getHeight]}]
foreach cell $patch_cells {
    set master [[ord::get_db] findMaster [lindex $cell 0]]
    set needed_area [expr {$needed_area + [$master getWidth] * [$master getHeight]}]
}

proc fill_in_window {half} {
    set cells {}
    set area 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] >= $::region_x - $half && [$box xMax] <= $::region_x + $half &&
                [$box yMin] >= $::region_y - $half && [$box yMax] <= $::region_y + $half} {
            lappend cells $inst
            set area [expr {$area + [$box getDX] * [$box getDY]}]
        }
    }
    list $cells $area
}

set half [expr {2 * $dbu}]
while {1} {
    lassign [fill_in_window $half] fill_cells fill_area
    if {$fill_area >= 3 * $needed_area} {
        break
    }
    set half [expr {$half + $dbu / 2}]
    if {$half > 40 * $dbu} {
        error "no window of fill within 40 um holds the new cells"
    }
}
set removed_fill {}
foreach inst $fill_cells {
    lappend removed_fill [$inst getName]
    odb::dbInst_destroy $inst
}
note [format "ECO region: %.2f to %.2f um by %.2f to %.2f um, %d fill cells removed (%.1f um2), new cells %.1f um2" \
    [expr {($region_x - $half) / double($dbu)}] [expr {($region_x + $half) / double($dbu)}] \
    [expr {($region_y - $half) / double($dbu)}] [expr {($region_y + $half) / double($dbu)}] \
    [llength $removed_fill] [expr {$fill_area / double($dbu * $dbu)}] [expr {$needed_area / double($dbu * $dbu)}]]

# ------------------------------------------------------------------------------
# New cells and nets
# ------------------------------------------------------------------------------

set start_names [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_names [$inst getName] 1
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set new_cells {}
set new_nets  {}

proc new_cell {master name} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cell $name could not be made"
    }
    $inst setLocation $::region_x $::region_y
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "net $name could not be made"
    }
    lappend ::new_nets $net
    return $net
}

# The 32 register flops, named as synthesis names them in the patched top
for {set bit 0} {$bit < 32} {incr bit} {
    set flop [new_cell SDFHx1_ASAP7_75t_R "u_regs.max_cycles_q\\\[$bit\\\]\$_SDFF_PP0_"]
    lappend flops $flop
    set qn [new_net "eco1_max_cycles_n\\\[$bit\\\]"]
    [$flop findITerm QN] connect $qn
    dict set port_nets max_cycles_n\[$bit\] $qn
    set d [new_net "eco1_max_cycles_next\\\[$bit\\\]"]
    [$flop findITerm D] connect $d
    dict set port_nets max_cycles_next\[$bit\] $d
}

# The read data registers take the new multiplexer output
for {set bit 0} {$bit < 32} {incr bit} {
    set rdata [find_inst "u_regs.rdata_q\\\[$bit\\\]\$_SDFF_PP0_"]
    set d [new_net "eco1_rdata_next\\\[$bit\\\]"]
    [$rdata findITerm D] disconnect
    [$rdata findITerm D] connect $d
    dict set port_nets rdata_next_eco\[$bit\] $d
}

# Gates of the patch, with its inner nets renamed into the ECO's own space
set reset_pins {}
foreach cell $patch_cells {
    lassign $cell master name connections
    set inst [new_cell $master "eco1_[string trimleft $name \\_]"]
    foreach {pin net_name} $connections {
        if {[dict exists $port_nets $net_name]} {
            set net [dict get $port_nets $net_name]
        } elseif {$net_name eq "reset_n"} {
            lappend reset_pins [$inst findITerm $pin]
            continue
        } else {
            set net [$block findNet "eco1_[string trim $net_name _]"]
            if {$net eq "NULL"} {
                set net [new_net "eco1_[string trim $net_name _]"]
            }
        }
        [$inst findITerm $pin] connect $net
    }
}

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# The synchronized reset reaches the logic through a tree of buffers and
# inverters. The patch reads the active-high reset_n from the branch of that
# tree whose driver stands nearest the region.
set source_net [pin_net {u_sync_reset.second_stage$_DFF_P_} QN]
set queue   [list [list $source_net 0]]
set best    ""
set best_distance 1e30
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set driver [$net getFirstOutput]
    if {$inverted && $driver ne "NULL"} {
        lassign [center [$driver getInst]] x y
        set distance [expr {abs($x - $region_x) + abs($y - $region_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend queue [list $output [expr {$inverted ^ [string match {INV*} [$master getName]]}]]
            }
        }
    }
}
if {$best eq ""} {
    error "no branch of the reset tree carries reset_n"
}
foreach iterm $reset_pins {
    $iterm connect $best
}
note "reset_n taken from net [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um from the region"

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# The new flops get a leaf buffer of their own on the branch that feeds the
# leaf buffers of the register port logic.
set leaf_net    [pin_net "u_regs.cycles_q\\\[0\\\]\$_SDFFE_PP0P_" CLK]
set leaf_driver [[$leaf_net getFirstOutput] getInst]
set branch_net  [[$leaf_driver findITerm A] getNet]
set clock_buffer [new_cell [$leaf_buffer getName] clkbuf_eco1_max_cycles]
set clock_net    [new_net clknet_eco1_max_cycles]
$clock_net setSigType CLOCK
[$clock_buffer findITerm A] connect $branch_net
[$clock_buffer findITerm Y] connect $clock_net
foreach flop $flops {
    [$flop findITerm CLK] connect $clock_net
}
note "clock: [$clock_buffer getName] ([$leaf_buffer getName]) on [$branch_net getName], beside [$leaf_driver getName]"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Each chain is traced in the new database from its scan input, through
# buffers and inverters, from one scan flop's output to the next one's SI.
proc scan_successor {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list cell [$inst getName] $inverted]
            } elseif {[string match {BUF*} $master] || [string match {INV*} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match {INV*} $master]}]]
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan trace from net [$net getName] finds [llength $found] successors: $found"
    }
    lindex $found 0
}

proc trace_chain {chain} {
    set net [[$::block findBTerm scan_in\[$chain\]] getNet]
    set traced {}
    set inversions 0
    while {1} {
        lassign [scan_successor $net] kind name inverted
        incr inversions $inverted
        if {$kind eq "port"} {
            break
        }
        lappend traced $name
        incr inversions
        set net [[[find_inst $name] findITerm QN] getNet]
    }
    if {$name ne "scan_out\[$chain\]"} {
        error "chain $chain ends at $name"
    }
    list $traced $inversions
}

proc quoted {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# The flops join chain 0 after its register nearest the region, and share
# that register's scan enable.
set cells [lindex [trace_chain 0] 0]
set best_index -1
set best_distance 1e30
for {set index 0} {$index < [llength $cells] - 1} {incr index} {
    lassign [center [find_inst [lindex $cells $index]]] x y
    set distance [expr {abs($x - $region_x) + abs($y - $region_y)}]
    if {$distance < $best_distance} {
        set best_index $index
        set best_distance $distance
    }
}
set previous [find_inst [lindex $cells $best_index]]
set next     [find_inst [lindex $cells [expr {$best_index + 1}]]]
set scan_net   [[$next findITerm SI] getNet]
set enable_net [[$previous findITerm SE] getNet]
[$next findITerm SI] disconnect
foreach flop $flops {
    [$flop findITerm SI] connect $scan_net
    [$flop findITerm SE] connect $enable_net
    set scan_net [[$flop findITerm QN] getNet]
}
[$next findITerm SI] connect $scan_net
note "scan: chain 0 runs [$previous getName] -> 32 new flops -> [$next getName]"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the pins it connects to, in a few
# rounds, and is then legalized into the freed sites with every start cell
# locked.
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} {
                    continue
                }
                lassign [center [$other getInst]] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            set x [expr {min(max($sum_x / $count, $region_x - $half), $region_x + $half)}]
            set y [expr {min(max($sum_y / $count, $region_y - $half), $region_y + $half)}]
            $inst setLocation [expr {round($x)}] [expr {round($y)}]
        }
    }
}
set sum_x 0
set sum_y 0
foreach flop $flops {
    lassign [center $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
$clock_buffer setLocation [expr {$sum_x / 32}] [expr {$sum_y / 32}]

proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_names [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement [expr {4 * $::half / $::dbu}]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

legalize

# The read select and the take select each drive 32 gates, behind the late
# register port. The patch is buffered and sized for setup on placement
# parasitics, with every start cell and net held as it is.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![$net isDoNotTouch] && $net ni $new_nets} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ECO1_SETUP_MARGIN) -skip_last_gasp -verbose
foreach object $held {
    $object setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]] && $inst ni $new_cells} {
        lappend new_cells $inst
    }
}

# The buffering legalizes its own cells and can shift a start cell by a
# site or two. Such a cell is put back, and the new cells make way for it.
proc put_back {} {
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_places $name]} {
            continue
        }
        lassign [dict get $::start_places $name] x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            $inst setOrient $orient
            $inst setLocation $x $y
            lappend moved $name
        }
    }
    return $moved
}

set moved [put_back]
note "start cells put back after buffering: [llength $moved] ([join $moved {, }])"
legalize
set moved [put_back]
if {[llength $moved]} {
    error "start cells moved by the legalization: [join $moved {, }]"
}

foreach inst $new_cells {
    lassign [center $inst] x y
    if {abs($x - $region_x) > $half || abs($y - $region_y) > $half} {
        note "cell [$inst getName] was legalized outside the region"
    }
}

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

set route_arguments [list -output_drc $report_dir/eco1_drc.rpt -verbose 1]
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
if {[file exists $report_dir/eco1_drc.rpt]} {
    set drc [open $report_dir/eco1_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
}

# ------------------------------------------------------------------------------
# Fill and save
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO1_OUTPUT)

# ------------------------------------------------------------------------------
# Scan description
# ------------------------------------------------------------------------------

# Written again from this database, because chain 0 grows by the new flops.
set chain_texts {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    lassign [trace_chain $chain] traced inversions
    set names {}
    foreach cell $traced {
        lappend names [quoted $cell]
    }
    lappend chain_texts [format \
        "    {\"chain\": %d, \"scan_in\": %s, \"scan_out\": %s, \"length\": %d, \"inversions\": %d,\n     \"cells\": \[\n      %s\]}" \
        $chain [quoted scan_in\[$chain\]] [quoted scan_out\[$chain\]] \
        [llength $traced] $inversions [join $names ",\n      "]]
    note [format "scan chain %d: %d flops, %d inversions" $chain [llength $traced] $inversions]
}
set description [open $::env(ECO1_SCAN) w]
puts $description "{\"design\": [quoted [$block getName]], \"clock\": \"clk\", \"scan_enable\": \"scan_en\", \"enable_high\": true,"
puts $description " \"chains\": \[\n[join $chain_texts ",\n"]\]}"
close $description

# ------------------------------------------------------------------------------
# Timing and change list
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $report_dir/eco1.spef
read_spef -corner slow $report_dir/eco1.spef
read_spef -corner fast $report_dir/eco1.spef
report_paths after

set listing [open $report_dir/eco1_changes.txt w]
foreach inst $new_cells {
    puts $listing "added    [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed_fill {
    puts $listing "removed  $name"
}
foreach name $rerouted {
    puts $listing "rerouted $name"
}
close $listing

note ""
note "changes"
note [format "  cells added          %6d" [llength $new_cells]]
note [format "  fill cells removed   %6d" [llength $removed_fill]]
note [format "  nets rerouted        %6d" [llength $rerouted]]
note [format "  router markers       %6d" $markers]
close $report
