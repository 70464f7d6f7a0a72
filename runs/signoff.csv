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
