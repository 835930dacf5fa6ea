name,figure,value
xtc,bench_pixels_per_cycle,1
xtc,cell_area_um2,17241.1
xtc,core_area_um2,68024.4
xtc,die_area_um2,68024.4
xtc,excepted_endpoints,340
xtc,exceptions,10
xtc,hold_slack_ns,0.00775
xtc,max_delays_ns,0.6779
xtc,period_ns,0.6779
xtc,power_mw,227.734
xtc,setup_slack_ns,0.018668
xtc,synth_cells,85161
xtc,timed_endpoints,92928
xtc,wire_length_um,749548
xtc_metal,bench_pixels_per_cycle,1
xtc_metal,cell_area_um2,17334.6
xtc_metal,core_area_um2,68024.4
xtc_metal,die_area_um2,68024.4
xtc_metal,excepted_endpoints,340
xtc_metal,exceptions,10
xtc_metal,hold_slack_ns,0.007492
xtc_metal,max_delays_ns,0.6779
xtc_metal,period_ns,0.6779
xtc_metal,power_mw,227.212
xtc_metal,setup_slack_ns,0.017201
xtc_metal,synth_cells,86138
xtc_metal,timed_endpoints,93248
xtc_metal,wire_length_um,762061
xtc_revb,bench_pixels_per_cycle,1
xtc_revb,cell_area_um2,17043.5
xtc_revb,core_area_um2,61411
xtc_revb,die_area_um2,61411
xtc_revb,excepted_endpoints,340
xtc_revb,exceptions,10
xtc_revb,hold_slack_ns,0.008913
xtc_revb,max_delays_ns,0.6779
xtc_revb,period_ns,0.6779
xtc_revb,power_mw,227.152
xtc_revb,setup_slack_ns,0.003557
xtc_revb,synth_cells,85161
xtc_revb,timed_endpoints,92928
xtc_revb,wire_length_um,803492
xtc_revb_fast,bench_pixels_per_cycle,1
xtc_revb_fast,cell_area_um2,17890.5
xtc_revb_fast,core_area_um2,61411
xtc_revb_fast,die_area_um2,61411
xtc_revb_fast,excepted_endpoints,340
xtc_revb_fast,exceptions,10
xtc_revb_fast,hold_slack_ns,0.006869
xtc_revb_fast,max_delays_ns,0.6451
xtc_revb_fast,period_ns,0.6451
xtc_revb_fast,power_mw,236.114
xtc_revb_fast,setup_slack_ns,0.017278
xtc_revb_fast,synth_cells,92394
xtc_revb_fast,timed_endpoints,92928
xtc_revb_fast,wire_length_um,941205
xtc_revb_metal,bench_pixels_per_cycle,1
xtc_revb_metal,cell_area_um2,17277.8
xtc_revb_metal,core_area_um2,61411
xtc_revb_metal,die_area_um2,61411
xtc_revb_metal,excepted_endpoints,340
xtc_revb_metal,exceptions,10
xtc_revb_metal,hold_slack_ns,0.008558
xtc_revb_metal,max_delays_ns,0.6779
xtc_revb_metal,period_ns,0.6779
xtc_revb_metal,power_mw,227.159
xtc_revb_metal,setup_slack_ns,0.004475
xtc_revb_metal,synth_cells,86138
xtc_revb_metal,timed_endpoints,93248
xtc_revb_metal,wire_length_um,830530
xtc_revb_wide,bench_pixels_per_cycle,1
xtc_revb_wide,cell_area_um2,18118.4
xtc_revb_wide,core_area_um2,61411
xtc_revb_wide,die_area_um2,61411
xtc_revb_wide,excepted_endpoints,340
xtc_revb_wide,exceptions,10
xtc_revb_wide,hold_slack_ns,0.007674
xtc_revb_wide,max_delays_ns,0.6779
xtc_revb_wide,period_ns,0.6779
xtc_revb_wide,power_mw,204.513
xtc_revb_wide,setup_slack_ns,0.017019
xtc_revb_wide,synth_cells,93705
xtc_revb_wide,timed_endpoints,96028
xtc_revb_wide,wire_length_um,962500
