name,figure,value
savona_rx,bench_decisions_per_frame,79
savona_rx,bench_frame_cycles,144
savona_rx,cell_area_um2,944887
savona_rx,core_area_um2,2.52791e+06
savona_rx,die_area_um2,2.59819e+06
savona_rx,excepted_endpoints,266
savona_rx,exceptions,18
savona_rx,hold_slack_ns,0.035853
savona_rx,max_delays_ns,72.569
savona_rx,period_ns,6.944
savona_rx,power_mw,94.0243
savona_rx,setup_slack_ns,0.079432
savona_rx,synth_cells,52460
savona_rx,timed_endpoints,27213
savona_rx,wire_length_um,3.08072e+06
savona_rx_eco,bench_decisions_per_frame,79
savona_rx_eco,bench_frame_cycles,144
savona_rx_eco,cell_area_um2,944887
savona_rx_eco,core_area_um2,2.52791e+06
savona_rx_eco,die_area_um2,2.59819e+06
savona_rx_eco,excepted_endpoints,266
savona_rx_eco,exceptions,18
savona_rx_eco,hold_slack_ns,0.035853
savona_rx_eco,max_delays_ns,72.569
savona_rx_eco,period_ns,6.944
savona_rx_eco,power_mw,94.0242
savona_rx_eco,setup_slack_ns,0.079432
savona_rx_eco,synth_cells,52531
savona_rx_eco,timed_endpoints,27213
savona_rx_eco,wire_length_um,3.08092e+06
