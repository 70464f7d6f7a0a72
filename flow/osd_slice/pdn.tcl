# ==============================================================================
# pdn.tcl   Slice power grid on M1 to M6
# ==============================================================================

source [file join [file dirname [info script]] straps.tcl]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The M6 straps are the slice's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6} {
    set strap [dict get $straps $layer]
    add_pdn_stripe -grid core -layer $layer \
        -width   [dict get $strap width] \
        -spacing [dict get $strap spacing] \
        -pitch   [dict get $strap pitch] \
        -offset  [dict get $strap offset]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The regfile rails are M4 bars across the macro. The core straps, one pair
# a macro at the 5.4 um pitch, left the east macros 1.46 % down on VSS, so
# each macro gets its own M5 pairs at a third of that pitch, which rise to
# the M6 straps above it. The grid has no halo, because a halo cut the core
# straps back from the rails of the rows beside the macro.
define_pdn_grid -name banks -voltage_domains CORE -macro \
    -cells fakeregfile_64x64 -orient {R0 MY} -halo {0 0 0 0}
add_pdn_stripe -grid banks -layer M5 -width 0.120 -spacing 0.072 -pitch 1.800 -offset 0.600
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
