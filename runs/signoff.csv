name,figure,value
fpb_slice,bench_camera_px_per_cycle,1.074
fpb_slice,bench_display_px_per_cycle,3.792
fpb_slice,cell_area_um2,8749.28
fpb_slice,core_area_um2,20292.6
fpb_slice,die_area_um2,36549.4
fpb_slice,excepted_endpoints,0
fpb_slice,exceptions,2
fpb_slice,hold_slack_ns,0.011747
fpb_slice,period_ns,0.943
fpb_slice,power_mw,51.2925
fpb_slice,setup_slack_ns,0.053
fpb_slice,synth_cells,50145
fpb_slice,timed_endpoints,49360
fpb_slice,wire_length_um,428406
fpb_top,bench_camera_px_per_cycle,1.074
fpb_top,bench_display_px_per_cycle,3.792
fpb_top,cell_area_um2,9590.49
fpb_top,core_area_um2,329396
fpb_top,die_area_um2,331068
fpb_top,excepted_endpoints,1964
fpb_top,exceptions,18
fpb_top,hold_slack_ns,0.010134
fpb_top,max_delays_ns,0.943
fpb_top,period_ns,0.943
fpb_top,power_mw,304.713
fpb_top,setup_slack_ns,0.022786
fpb_top,synth_cells,38586
fpb_top,timed_endpoints,58402
fpb_top,wire_length_um,880660
