name,figure,value
fpb_slice,bench_camera_px_per_cycle,1.752
fpb_slice,bench_display_px_per_cycle,3.792
fpb_slice,cell_area_um2,8597.84
fpb_slice,core_area_um2,20390.9
fpb_slice,die_area_um2,36648.7
fpb_slice,excepted_endpoints,0
fpb_slice,exceptions,2
fpb_slice,hold_slack_ns,0.011027
fpb_slice,period_ns,0.943
fpb_slice,power_mw,80.1693
fpb_slice,setup_slack_ns,0.041155
fpb_slice,synth_cells,49423
fpb_slice,timed_endpoints,48380
fpb_slice,wire_length_um,424544
