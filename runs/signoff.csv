name,figure,value
fbc,bench_cycles_per_tile,10.9766
fbc,bench_ingest_latency_max,9
fbc,bench_lanes,4
fbc,bench_narrow_cycles_per_tile,10.85
fbc,cell_area_um2,10372.8
fbc,core_area_um2,36739.9
fbc,die_area_um2,38519.8
fbc,die_aspect,2
fbc,excepted_endpoints,3170
fbc,exceptions,11
fbc,hold_slack_ns,0.003132
fbc,max_delays_ns,10.909
fbc,period_ns,0.909
fbc,power_mw,71.2524
fbc,setup_slack_ns,0.003647
fbc,synth_cells,65176
fbc,tile_rate_ratio,0.997873
fbc,timed_endpoints,49675
fbc,wire_length_um,579256
fbc_eco12,bench_cycles_per_tile,10.9766
fbc_eco12,bench_ingest_latency_max,9
fbc_eco12,bench_lanes,4
fbc_eco12,bench_narrow_cycles_per_tile,10.85
fbc_eco12,cell_area_um2,10326.8
fbc_eco12,core_area_um2,36739.9
fbc_eco12,die_area_um2,38519.8
fbc_eco12,die_aspect,2
fbc_eco12,excepted_endpoints,3184
fbc_eco12,exceptions,11
fbc_eco12,hold_slack_ns,0.002097
fbc_eco12,max_delays_ns,10.909
fbc_eco12,period_ns,0.909
fbc_eco12,power_mw,71.0577
fbc_eco12,setup_slack_ns,0.008641
fbc_eco12,synth_cells,64006
fbc_eco12,tile_rate_ratio,0.997873
fbc_eco12,timed_endpoints,48647
fbc_eco12,wire_length_um,589718
