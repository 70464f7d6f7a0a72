# ==============================================================================
# max_cycles_patch.sdc   Budget of the ECO 1 logic for its synthesis
# ==============================================================================

# Times in ps, against an ideal clock. Each input delay is the latest arrival
# at the release's net, read from the routed top of release 1.0.1 at the slow
# corner, less the 330 ps of clock latency at the new flops. The counter's
# next value and the read data arrive last. The register outputs arrive at
# about 180 ps, and are given 400 ps so that the compare is built shallow
# enough for the wires and fanout of the placed patch, which this synthesis
# does not see.
create_clock -name clk -period 1176

set_input_delay  960 -clock clk [get_ports {cycles_next[*]}]
set_input_delay 1000 -clock clk [get_ports {rdata_next[*]}]
set_input_delay  665 -clock clk [get_ports reg_req]
set_input_delay  735 -clock clk [get_ports start_next]
set_input_delay  690 -clock clk [get_ports {reg_we reg_addr*}]
set_input_delay  565 -clock clk [get_ports corr_ready]
set_input_delay  400 -clock clk [get_ports {cycles_n[*] busy_n ack_n out_valid_n out_last_n reset_n max_cycles_n[*]}]
set_output_delay 100 -clock clk [all_outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]
