# ==============================================================================
# port_buffers.tcl   Input buffers on ports held by case analysis
# ==============================================================================

# The flow buffers every input but those under case analysis in its mode,
# such as the scan inputs. Each input whose net still reaches logic directly
# gets a buffer at its pin, because sign-off asks for one at every port.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set buffered 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] eq "clk"} {
        continue
    }
    set loads [$net getITerms]
    if {![llength $loads]} {
        continue
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set name [$net getName]
    insert_buffer -net [get_nets [string map {[ \\[ ] \\]} $name]] -buffer_cell BUFx2_ASAP7_75t_R \
        -location $location -buffer_name input_[regsub -all {[][]} $name _]
    incr buffered
}
global_connect
utl::info FLW 971 "Buffered $buffered inputs that the flow left bare"
