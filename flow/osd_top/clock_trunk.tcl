# ==============================================================================
# clock_trunk.tcl   Clock trunk and H-tree to the slice clock pins
# ==============================================================================

source [file join [file dirname [info script]] .. osd_slice cts_prepare.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set trunk_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
set delay_buffer [$db findMaster BUFx4_ASAP7_75t_SL]
set trunk_step   45.0

# Delay buffers ahead of the root of the top's register tree. They hold the
# top's registers back to the arrival of the slice registers, which sit
# behind the slice's own tree. The clock gates tap the chain earlier by the
# delay of a gate and the deeper tree behind it.
set core_delay_stages 3
set gate_lead_stages  1

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_buffer {master name input x y} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    return $net
}

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

# The centre of the H-tree lies midway between the four slice clock pins. Its
# arms end on free rows beside the pins: west of the LLR and histogram RAMs
# for the west slices, and in the pin channel west of the matrix RAM for the
# east slices, whose pins lie behind the row-free gap.
set slice_pins [dict create]
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    dict set slice_pins $slice [pin_center [[$block findInst $slice] findITerm clk]]
}
lassign [dict get $slice_pins u_slice0] west_x south_y
lassign [dict get $slice_pins u_slice3] east_x north_y
set center_x [expr {($west_x + $east_x) / 2.0}]
set center_y [expr {($south_y + $north_y) / 2.0}]

set matrix_box {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
        set matrix_box [$inst getBBox]
    }
}
set arm_east [expr {[microns [$matrix_box xMin]] - 2.0}]
set arm_west [expr {2 * $center_x - $arm_east}]

set box [[$block findBTerm clk] getBBox]
set clock_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set clock_y [microns [$box yMax]]

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# East in the south channel, north west of the LLR RAM, then east through the
# split between the LLR and histogram RAMs to the centre.
set south_channel_y [expr {$clock_y + 3.5}]
set riser_x [expr {$arm_west - 10.0}]
set path [list $clock_x $south_channel_y $riser_x $south_channel_y $riser_x $center_y $center_x $center_y]

set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
    lappend sinks $iterm
}

set net $clock_net
set stage 0
set travelled 0.0
set last_x [lindex $path 0]
set last_y [lindex $path 1]
foreach {x y} [lrange $path 2 end] {
    set length [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set position 0.0
    while {$travelled + $length - $position >= $trunk_step} {
        set position [expr {$position + $trunk_step - $travelled}]
        set travelled 0.0
        set fraction [expr {$position / $length}]
        set net [add_buffer $trunk_buffer clock_trunk_$stage \
            $net [expr {$last_x + $fraction * ($x - $last_x)}] [expr {$last_y + $fraction * ($y - $last_y)}]]
        incr stage
    }
    set travelled [expr {$travelled + $length - $position}]
    set last_x $x
    set last_y $y
}
set center_net [add_buffer $trunk_buffer clock_trunk_$stage $net $center_x $center_y]
utl::info FLW 961 [format "Clock trunk of %d buffers to the centre at (%.1f, %.1f)" [expr {$stage + 1}] $center_x $center_y]

# ------------------------------------------------------------------------------
# H-tree
# ------------------------------------------------------------------------------

# Every arm has the same length and the same cells, so the four slice pins
# are clocked alike.
foreach side {west east} arm_x [list $arm_west $arm_east] {
    set arm_net [add_buffer $trunk_buffer clock_h_$side $center_net $arm_x $center_y]
    foreach slice [dict keys $slice_pins] {
        lassign [dict get $slice_pins $slice] pin_x pin_y
        if {($side eq "west") != ($pin_x < $center_x)} {
            continue
        }
        set leaf_net [add_buffer $trunk_buffer clock_h_$slice $arm_net $arm_x $pin_y]
        set iterm [[$block findInst $slice] findITerm clk]
        $iterm disconnect
        $iterm connect $leaf_net
    }
}

# ------------------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------------------

# The top's own sinks move to a root at the centre, which the tree builder
# grows its tree from. The gated nets behind the top's clock gates are named
# too, so that they get trees of their own.
set chain [list $center_net]
for {set i 0} {$i < $core_delay_stages} {incr i} {
    lappend chain [add_buffer $delay_buffer clock_core_delay_$i [lindex $chain end] $center_x $center_y]
}
set gate_clock [lindex $chain end-$gate_lead_stages]

set core_root [odb::dbInst_create $block $trunk_buffer clock_core_root]
set core_clock [odb::dbNet_create $block clock_core]
$core_clock setSigType CLOCK
[$core_root findITerm A] connect [lindex $chain end]
[$core_root findITerm Y] connect $core_clock
$core_root setLocation [expr {round($center_x * $dbu)}] [expr {round($center_y * $dbu)}]
$core_root setPlacementStatus PLACED

set tree_nets [list $core_clock]
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    $iterm disconnect
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $iterm connect $gate_clock
        lappend tree_nets [[$inst findITerm GCLK] getNet]
    } else {
        $iterm connect $core_clock
    }
}
set tree_names [lmap net $tree_nets {$net getName}]
global_connect

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets $tree_names]
utl::info FLW 962 "Register tree grown on [join $tree_names {, }]"
