# ==============================================================================
# scan_stitch.tcl   Stitch scan chains by location
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count  $::env(SCAN_CHAINS)
set chain_limit  1500
set leaf_fanout  32
set leaf_buffer  [$db findMaster BUFx4_ASAP7_75t_R]
set root_buffer  [$db findMaster BUFx8_ASAP7_75t_R]
set port_buffer  [$db findMaster BUFx2_ASAP7_75t_R]

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------

# A quick wirelength-only placement gives every flop a place to order by. The
# timing-driven placement that follows starts again from the stitched netlist.
global_placement -skip_io -density $::env(PLACE_DENSITY)

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set flop_count [llength $flops]
if {$flop_count == 0} {
    utl::error FLW 941 "No scan flops to stitch"
}

# Serpentine over horizontal bands about two flop spacings high, so that
# neighbours in a chain are neighbours on the die.
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set row_height 0.27
set band [expr {max(4, round(2.0 * sqrt($core_area / $flop_count) / $row_height)) * $row_height}]

set keyed {}
foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set index [expr {int(($y - [$core yMin] / double($dbu)) / $band)}]
    set key [expr {$index % 2 ? -$x : $x}]
    lappend keyed [list $index $key $inst]
}
set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

proc quoted {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 942 "Scan port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc place_at {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
}

set chain_length [expr {int(ceil($flop_count / double($chain_count)))}]
if {$chain_length > $chain_limit} {
    utl::error FLW 943 "$flop_count flops need chains of $chain_length, above $chain_limit"
}

set scan_enable [port_net $block scan_en]
set description {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $chain_length}]
    set last  [expr {min($flop_count, $first + $chain_length) - 1}]
    set cells {}
    foreach entry [lrange $ordered $first $last] {
        lappend cells [lindex $entry 2]
    }

    # A chain must not end on the first stage of a synchronizer, because the
    # scan output would then load it.
    if {[string match *u_sync* [[lindex $cells end] getName]]} {
        for {set i [expr {[llength $cells] - 2}]} {$i >= 0} {incr i -1} {
            if {![string match *u_sync* [[lindex $cells $i] getName]]} {
                set moved [lindex $cells $i]
                set cells [concat [lreplace $cells $i $i] [list $moved]]
                break
            }
        }
    }

    # Scan data
    set previous [port_net $block scan_in\[$chain\]]
    foreach inst $cells {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block [$inst findITerm QN] [$inst getName]_qn]
    }

    set out_net [port_net $block scan_out\[$chain\]]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set loaded 0
            foreach other [$driver getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set loaded 1
                }
            }
            if {!$loaded} {
                odb::dbInst_destroy $driver
            }
        }
    }
    # The port buffer stands at the pin, so the long wire from the last flop
    # is driven by the flop's own net, which the repair can buffer.
    set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set pin_box [[$block findBTerm scan_out\[$chain\]] getBBox]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - $dbu)}]
    place_at $buffer $x $y

    # Scan enable: one root a chain, one leaf for each run of neighbours
    # Nets and cells get different names, since a netlist cannot hold a wire
    # and an instance of the same name.
    set root [odb::dbInst_create $block $root_buffer scan_enable_root_$chain]
    set root_net [odb::dbNet_create $block scan_enable_$chain]
    [$root findITerm A] connect $scan_enable
    [$root findITerm Y] connect $root_net
    set root_x 0
    set root_y 0
    set leaves 0
    for {set start 0} {$start < [llength $cells]} {incr start $leaf_fanout} {
        set leaf [odb::dbInst_create $block $leaf_buffer scan_enable_leaf_${chain}_$leaves]
        set leaf_net [odb::dbNet_create $block scan_enable_${chain}_$leaves]
        [$leaf findITerm A] connect $root_net
        [$leaf findITerm Y] connect $leaf_net
        set sum_x 0
        set sum_y 0
        set group [lrange $cells $start [expr {$start + $leaf_fanout - 1}]]
        foreach inst $group {
            [$inst findITerm SE] connect $leaf_net
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + [$box xMin]}]
            set sum_y [expr {$sum_y + [$box yMin]}]
        }
        set x [expr {$sum_x / double([llength $group])}]
        set y [expr {$sum_y / double([llength $group])}]
        place_at $leaf $x $y
        set root_x [expr {$root_x + $x}]
        set root_y [expr {$root_y + $y}]
        incr leaves
    }
    place_at $root [expr {$root_x / $leaves}] [expr {$root_y / $leaves}]

    # Every SDFH and SDFL output is QN, so each stage inverts the shifted bit.
    set names {}
    foreach inst $cells {
        lappend names [quoted [$inst getName]]
    }
    lappend description [format \
        "    {\"chain\": %d, \"scan_in\": %s, \"scan_out\": %s, \"length\": %d, \"inversions\": %d,\n     \"cells\": \[\n      %s\]}" \
        $chain [quoted scan_in\[$chain\]] [quoted scan_out\[$chain\]] \
        [llength $cells] [llength $cells] [join $names ",\n      "]]
    utl::info FLW 944 "Chain $chain: [llength $cells] flops, $leaves enable leaves"
}

# The new buffers take their supplies from the grid's connection rules.
global_connect

# ------------------------------------------------------------------------------
# Scan description
# ------------------------------------------------------------------------------

set path $::env(SCAN_DESCRIPTION)
file mkdir [file dirname $path]
set file [open $path w]
puts $file "{\"design\": [quoted [$block getName]], \"clock\": \"clk\", \"scan_enable\": \"scan_en\", \"enable_high\": true,"
puts $file " \"chains\": \[\n[join $description ",\n"]\]}"
close $file
utl::info FLW 945 "Stitched $flop_count flops into $chain_count chains, description in $path"
