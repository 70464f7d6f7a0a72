name,figure,value
osd_slice,bench_decode_cycles,14263
osd_slice,cell_area_um2,5233.84
osd_slice,core_area_um2,13271.3
osd_slice,die_area_um2,13386.8
osd_slice,excepted_endpoints,0
osd_slice,exceptions,1
osd_slice,hold_slack_ns,0.010381
osd_slice,period_ns,1.176
osd_slice,power_mw,56.3995
osd_slice,setup_slack_ns,0.186523
osd_slice,synth_cells,30141
osd_slice,timed_endpoints,43545
osd_slice,wire_length_um,249298
osd_slice_1ghz,bench_decode_cycles,14263
osd_slice_1ghz,cell_area_um2,5233.84
osd_slice_1ghz,core_area_um2,13271.3
osd_slice_1ghz,die_area_um2,13386.8
osd_slice_1ghz,excepted_endpoints,0
osd_slice_1ghz,exceptions,1
osd_slice_1ghz,hold_slack_ns,0.010381
osd_slice_1ghz,period_ns,1
osd_slice_1ghz,power_mw,66.187
osd_slice_1ghz,setup_slack_ns,0.044798
osd_slice_1ghz,synth_cells,30141
osd_slice_1ghz,timed_endpoints,43545
osd_slice_1ghz,wire_length_um,249298
osd_top,bench_decode_cycles,14263
osd_top,cell_area_um2,3824.54
osd_top,core_area_um2,74425
osd_top,die_area_um2,74704.2
osd_top,excepted_endpoints,116
osd_top,exceptions,11
osd_top,hold_slack_ns,0.006745
osd_top,max_delays_ns,1.176
osd_top,period_ns,1.176
osd_top,power_mw,247.721
osd_top,setup_slack_ns,0.143418
osd_top,synth_cells,19665
osd_top,timed_endpoints,30298
osd_top,wire_length_um,273288
osd_top_1ghz,bench_decode_cycles,14263
osd_top_1ghz,cell_area_um2,3824.54
osd_top_1ghz,core_area_um2,74425
osd_top_1ghz,die_area_um2,74704.2
osd_top_1ghz,excepted_endpoints,116
osd_top_1ghz,exceptions,11
osd_top_1ghz,hold_slack_ns,0.006745
osd_top_1ghz,max_delays_ns,1
osd_top_1ghz,period_ns,1
osd_top_1ghz,power_mw,290.74
osd_top_1ghz,setup_slack_ns,0.05577
osd_top_1ghz,synth_cells,19665
osd_top_1ghz,timed_endpoints,30298
osd_top_1ghz,wire_length_um,273288
