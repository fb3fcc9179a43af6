name,figure,value
quanah_irc,bench_cycles,16249
quanah_irc,bench_lag_cycles,56
quanah_irc,bench_recovery_cycles,2366
quanah_irc,bench_residue_db,-7.54
quanah_irc,bench_stream_samples_per_cycle,1
quanah_irc,cell_area_um2,929754
quanah_irc,core_area_um2,5.61801e+06
quanah_irc,die_area_um2,5.79982e+06
quanah_irc,excepted_endpoints,38676
quanah_irc,exceptions,18
quanah_irc,hold_slack_ns,0.086801
quanah_irc,max_delays_ns,10
quanah_irc,period_ns,10
quanah_irc,power_mw,264.229
quanah_irc,setup_slack_ns,0.051223
quanah_irc,synth_cells,63102
quanah_irc,timed_endpoints,101315
quanah_irc,wire_length_um,4.15426e+06
quanah_irc_eco1,bench_cycles,16249
quanah_irc_eco1,bench_lag_cycles,56
quanah_irc_eco1,bench_recovery_cycles,2366
quanah_irc_eco1,bench_residue_db,-7.54
quanah_irc_eco1,bench_stream_samples_per_cycle,1
quanah_irc_eco1,cell_area_um2,929752
quanah_irc_eco1,core_area_um2,5.61801e+06
quanah_irc_eco1,die_area_um2,5.79982e+06
quanah_irc_eco1,excepted_endpoints,38676
quanah_irc_eco1,exceptions,18
quanah_irc_eco1,hold_slack_ns,0.086801
quanah_irc_eco1,max_delays_ns,10
quanah_irc_eco1,period_ns,10
quanah_irc_eco1,power_mw,264.218
quanah_irc_eco1,setup_slack_ns,0.051223
quanah_irc_eco1,synth_cells,63143
quanah_irc_eco1,timed_endpoints,101315
quanah_irc_eco1,wire_length_um,4.15433e+06
quanah_irc_eco2,bench_cycles,16249
quanah_irc_eco2,bench_lag_cycles,56
quanah_irc_eco2,bench_recovery_cycles,2366
quanah_irc_eco2,bench_residue_db,-7.54
quanah_irc_eco2,bench_stream_samples_per_cycle,1
quanah_irc_eco2,cell_area_um2,929806
quanah_irc_eco2,core_area_um2,5.61801e+06
quanah_irc_eco2,die_area_um2,5.79982e+06
quanah_irc_eco2,excepted_endpoints,38676
quanah_irc_eco2,exceptions,18
quanah_irc_eco2,hold_slack_ns,0.086801
quanah_irc_eco2,max_delays_ns,10
quanah_irc_eco2,period_ns,10
quanah_irc_eco2,power_mw,264.222
quanah_irc_eco2,setup_slack_ns,0.051223
quanah_irc_eco2,synth_cells,63349
quanah_irc_eco2,timed_endpoints,101317
quanah_irc_eco2,wire_length_um,4.15535e+06
quanah_irc_narrow,bench_cycles,16249
quanah_irc_narrow,bench_lag_cycles,56
quanah_irc_narrow,bench_recovery_cycles,2366
quanah_irc_narrow,bench_residue_db,-7.54
quanah_irc_narrow,bench_stream_samples_per_cycle,1
quanah_irc_narrow,cell_area_um2,944720
quanah_irc_narrow,core_area_um2,5.94499e+06
quanah_irc_narrow,die_area_um2,6.20515e+06
quanah_irc_narrow,die_height_per_width,1.09882
quanah_irc_narrow,die_width_per_height,0.910064
quanah_irc_narrow,excepted_endpoints,38684
quanah_irc_narrow,exceptions,18
quanah_irc_narrow,hold_slack_ns,0.100766
quanah_irc_narrow,max_delays_ns,10
quanah_irc_narrow,period_ns,10
quanah_irc_narrow,power_mw,266.94
quanah_irc_narrow,setup_slack_ns,0.335469
quanah_irc_narrow,synth_cells,63143
quanah_irc_narrow,timed_endpoints,101319
quanah_irc_narrow,wire_length_um,4.34863e+06
