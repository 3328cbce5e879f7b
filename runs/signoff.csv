name,figure,value
fbc,bench_cycles_per_tile,10.9766
fbc,bench_ingest_latency_max,9
fbc,bench_lanes,4
fbc,bench_narrow_cycles_per_tile,10.85
fbc,cell_area_um2,10327.1
fbc,core_area_um2,36739.9
fbc,die_area_um2,38519.8
fbc,die_aspect,2
fbc,excepted_endpoints,3200
fbc,exceptions,11
fbc,hold_slack_ns,0.00163
fbc,max_delays_ns,10.909
fbc,period_ns,0.909
fbc,power_mw,70.9854
fbc,setup_slack_ns,0.008656
fbc,synth_cells,63594
fbc,tile_rate_ratio,0.997873
fbc,timed_endpoints,48679
fbc,wire_length_um,585041
