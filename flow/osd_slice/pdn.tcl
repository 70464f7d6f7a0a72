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

# The regfile rails are M4 bars across the macro, tapped by the M5 straps
# that pass over it.
define_pdn_grid -name banks -voltage_domains CORE -macro \
    -cells fakeregfile_64x64 -orient {R0 MY} -halo {1.0 0.54 1.0 0.54}
add_pdn_connect -grid banks -layers {M4 M5}
