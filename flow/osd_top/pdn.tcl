# ==============================================================================
# pdn.tcl   Top power grid from the M9 bumps down
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer} {
    upvar straps straps
    set strap [dict get $straps $layer]
    add_pdn_stripe -grid $grid -layer $layer \
        -width   [dict get $strap width] \
        -spacing [dict get $strap spacing] \
        -pitch   [dict get $strap pitch] \
        -offset  [dict get $strap offset]
}

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Rails on M1 and M2, straps on M5, M8 and M9. M6 and M7 carry signals in the
# spine, so M5 reaches M8 through stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
strap core M5
strap core M8
strap core M9

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The stacks from M5 to M8 keep their cuts 0.078 apart in six rows at most.
# The default stack under a 1.6 um M8 strap had V6 cuts 0.034 apart and M6
# pads 1.6 um tall, which break V6.S.1-2-3 and M6.W.2. Stacks of single cuts
# met the rules but left the pivot RAM 7 % down on VDD.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

# The default via array between M8 and M9 breaks the stream of the wires,
# so the cuts are spread to a 0.114 um pitch. Six by six cuts at each of the
# mesh's crossings keep the GDS small.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_rows 6 -max_columns 6

# ------------------------------------------------------------------------------
# Slice grid
# ------------------------------------------------------------------------------

# The slice supply pins are its M6 straps. M7 straps cross them and rise to
# M8. Cuts between M6 and M7 are spread to 0.078 um, since the default array
# breaks the V6 spacing rule.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells osd_slice \
    -orient {R0 MY MX R180} -halo {0 0 0 0}
strap slices M7
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# ------------------------------------------------------------------------------
# Memory grid
# ------------------------------------------------------------------------------

# The fakeram rails are M4 bars across the macro. The core straps make no
# vias up to M8 over a macro, so the pivot RAM was fed through 11 um of M5
# from beyond its edge and dropped 3 % on VSS. Each memory has M5 pairs of
# its own at a quarter of the core pitch, which tap the rails and rise
# straight to the M8 straps above. The grid has no halo, so the core straps still reach
# the rails of the rows beside the memory.
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells {fakeram7_2048x39 fakeram7_256x32 fakeram7_64x21} \
    -orient {R0 MY} -halo {0 0 0 0}
add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 0.072 -pitch 1.350 -offset 0.600
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
