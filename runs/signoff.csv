name,figure,value
utx,bench_encoder_cycles,271
utx,bench_grant_latency_ns,6.212
utx,bench_traffic_from_ns,7281.8
utx,bench_traffic_to_ns,16081.8
utx,cell_area_um2,9116.1
utx,core_area_um2,29731.4
utx,die_area_um2,30744.8
utx,die_aspect,1.49095
utx,excepted_endpoints,32030
utx,exceptions,32
utx,hold_slack_ns,0.012049
utx,max_delays_ns,66.5576
utx,period_ns,0.853333
utx,power_mw,53.2136
utx,setup_slack_ns,0.014644
utx,synth_cells,51284
utx,timed_endpoints,85536
utx,wire_length_um,488835
