name,figure,value
art_top,bench_bank_bandwidth_min_x1000,1000
art_top,bench_bank_latency_max,6
art_top,bench_lanes,3
art_top,bench_lookup_interval_x1000,1666
art_top,cell_area_um2,15129
art_top,core_area_um2,73951.8
art_top,die_area_um2,75155.8
art_top,excepted_endpoints,702
art_top,exceptions,13
art_top,hold_slack_ns,0.004457
art_top,lookup_interval_at_4_lanes_x1000,1249.5
art_top,max_delays_ns,11.111
art_top,period_ns,1.111
art_top,power_mw,166.839
art_top,setup_slack_ns,0.007861
art_top,synth_cells,70749
art_top,timed_endpoints,93017
art_top,wire_length_um,1.50121e+06
