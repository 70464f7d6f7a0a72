name,figure,value
osd_slice,bench_decode_cycles,9151
osd_slice,cell_area_um2,4671.23
osd_slice,core_area_um2,12457.2
osd_slice,die_area_um2,12568.9
osd_slice,excepted_endpoints,0
osd_slice,exceptions,1
osd_slice,hold_slack_ns,0.006025
osd_slice,period_ns,1.176
osd_slice,power_mw,56.4033
osd_slice,setup_slack_ns,0.141769
osd_slice,synth_cells,26199
osd_slice,timed_endpoints,40695
osd_slice,wire_length_um,223199
osd_top,bench_decode_cycles,9151
osd_top,cell_area_um2,3499.7
osd_top,core_area_um2,71579.2
osd_top,die_area_um2,71853.4
osd_top,excepted_endpoints,116
osd_top,exceptions,11
osd_top,hold_slack_ns,0.011328
osd_top,max_delays_ns,1.176
osd_top,period_ns,1.176
osd_top,power_mw,247.199
osd_top,setup_slack_ns,0.113523
osd_top,synth_cells,17200
osd_top,timed_endpoints,28315
osd_top,wire_length_um,257666
