# ==============================================================================
# scan_swap.tcl   Swap every flop for its scan twin
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# DFFHQN and DFFLQN have SDFH and SDFL twins of the same drive with the same
# QN output. No other register kind is expected after synthesis, so any other
# sequential cell stops the flow here.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge drive flavour]} {
        if {[regexp {^(DFF|DH|DL)} $master]} {
            lappend refused "[$inst getName] ($master)"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
    set name [$inst getName]

    set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            set pin [[$iterm getMTerm] getName]
            [$scan_flop findITerm $pin] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}

if {[llength $refused]} {
    utl::error FLW 931 "Registers without a scan twin: [join [lrange $refused 0 9] {, }]"
}
utl::info FLW 932 "Swapped $swapped flops for scan flops"
