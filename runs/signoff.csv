name,figure,value
osd_slice,bench_decode_cycles,14263
osd_slice,cell_area_um2,5238.87
osd_slice,core_area_um2,13271.3
osd_slice,die_area_um2,13386.8
osd_slice,excepted_endpoints,0
osd_slice,exceptions,1
osd_slice,hold_slack_ns,0.007185
osd_slice,period_ns,1.176
osd_slice,power_mw,56.4033
osd_slice,setup_slack_ns,0.045727
osd_slice,synth_cells,30144
osd_slice,timed_endpoints,43545
osd_slice,wire_length_um,249728
osd_top,bench_decode_cycles,14263
osd_top,cell_area_um2,3727.11
osd_top,core_area_um2,74425
osd_top,die_area_um2,74704.2
osd_top,excepted_endpoints,116
osd_top,exceptions,11
osd_top,hold_slack_ns,0.011328
osd_top,max_delays_ns,1.176
osd_top,period_ns,1.176
osd_top,power_mw,247.199
osd_top,setup_slack_ns,0.113523
osd_top,synth_cells,18868
osd_top,timed_endpoints,30106
osd_top,wire_length_um,257666
osd_top_eco1,bench_decode_cycles,14263
osd_top_eco1,cell_area_um2,3755.95
osd_top_eco1,core_area_um2,74425
osd_top_eco1,die_area_um2,74704.2
osd_top_eco1,excepted_endpoints,116
osd_top_eco1,exceptions,11
osd_top_eco1,hold_slack_ns,0.011407
osd_top_eco1,max_delays_ns,1.176
osd_top_eco1,period_ns,1.176
osd_top_eco1,power_mw,247.647
osd_top_eco1,setup_slack_ns,0.062747
osd_top_eco1,synth_cells,18982
osd_top_eco1,timed_endpoints,30298
osd_top_eco1,wire_length_um,264940
