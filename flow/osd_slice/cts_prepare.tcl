# ==============================================================================
# cts_prepare.tcl   Clock wire values and macro clock pins before the tree
# ==============================================================================

# The platform prices clock wires at 51 ohm/um, while the tree is routed on
# M5 at 19, which would make the builder insert too many stages.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder puts memory clock pins on a tree of their own, clocked well
# ahead of the registers. They are taken off the clock net here and hung on
# the register tree next to the flops that drive them once it is built. A
# hardened slice stays on the clock net, because the builder balances it by
# the insertion delay that its timing view gives.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![regexp {^fake(ram|regfile)} [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        if {[$net getSigType] ne "CLOCK" && [$net getName] ne "clk"} {
            continue
        }
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 981 "Took [llength $::macro_clock_pins] macro clock pins off the clock net"
