# ==============================================================================
# synth.tcl   Slow-corner synthesis of one level with gatesyn
# ==============================================================================

# Settings from tools.mk
set top       $::env(SYNTH_TOP)
set sources   $::env(SYNTH_FILES)
set sdc       $::env(SYNTH_SDC)
set out       $::env(SYNTH_OUT)
set blackbox  [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]
set overrides [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}]
set threads   [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set platform  $::env(FLOW_HOME)/platforms/asap7

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# RVT comes first, so it sets the units and is the base flavour. LVT and SLVT
# follow, and the macros come last because their views are in ns and pF.
foreach flavour {RVT LVT SLVT} {
    read_liberty [list \
        $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}
set macros {fakeregfile_64x64 fakeram7_2048x39 fakeram7_256x32 fakeram7_64x21}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# The platform's bars on weak and fractional drives and on scan flops, then
# every flop and latch without a scan twin, so that the scan swap after the
# floorplan finds an SDFH or SDFL for each register. Clock gates stay free
# because the RTL instantiates them and none is inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*
              DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set options [list -top $top]
foreach override $overrides {
    lappend options -parameter $override
}
if {$blackbox ne ""} {
    lappend options -blackbox $blackbox
}
read_rtl {*}$options $sources

# The macro wrappers stay modules of their own, so that the test multiplexer
# before each macro input remains one cell and is not merged into the
# functional address and enable logic.
set_keep_hierarchy -in_place osd_ram_*

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir /opt/signoff $sdc

# An instantiated clock gate is kept as written, also one whose enable is
# constant in this configuration.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -stages $out/stages

report_results                    > $out/results.txt
report_estimate -path_count 4     > $out/estimate.txt
report_cell_usage -flat           > $out/cells.txt
report_checks -path_count 20      > $out/paths.txt
report_self_check                 > $out/self_check.txt

write_netlist $out/$top.v
write_register_record $out/registers.tsv

# ------------------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------------------

# Logic cells leave out buffers and ties, as the sign-off size check does.
set counts [dict create cells 0 logic_cells 0 registers 0 macros 0 buffers 0 ties 0 \
                        rvt 0 lvt 0 slvt 0 clock_gates 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {[get_property $cell is_macro] || $master eq $blackbox} {
        dict incr counts macros
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match TIE* $master]} {
        dict incr counts ties
    } else {
        dict incr counts logic_cells
    }
    if {[string match {DFF*} $master] || [string match {SDF*} $master]} {
        dict incr counts registers
    }
    if {[string match {ICG*} $master]} {
        dict incr counts clock_gates
    }
    switch -glob -- $master {
        *_ASAP7_75t_R  { dict incr counts rvt }
        *_ASAP7_75t_L  { dict incr counts lvt }
        *_ASAP7_75t_SL { dict incr counts slvt }
    }
}
set report [open $out/counts.txt w]
dict for {name value} $counts {
    puts $report [format "%-12s %8d" $name $value]
}
set standard [expr {[dict get $counts rvt] + [dict get $counts lvt] + [dict get $counts slvt]}]
puts $report [format "%-12s %8.1f" slvt_pct [expr {100.0 * [dict get $counts slvt] / max(1, $standard)}]]
close $report
