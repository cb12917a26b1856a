name,figure,value
savona_rx,bench_decisions_per_frame,79
savona_rx,bench_frame_cycles,144
savona_rx,cell_area_um2,929073
savona_rx,core_area_um2,2.52791e+06
savona_rx,die_area_um2,2.59819e+06
savona_rx,excepted_endpoints,266
savona_rx,exceptions,18
savona_rx,hold_slack_ns,0.011268
savona_rx,max_delays_ns,72.569
savona_rx,period_ns,6.944
savona_rx,power_mw,94.0204
savona_rx,setup_slack_ns,0.010282
savona_rx,synth_cells,52460
savona_rx,timed_endpoints,27213
savona_rx,wire_length_um,3.06532e+06
