name,figure,value
adige_part,bench_bist_end_ns,325030
adige_part,bench_bist_start_ns,210600
adige_part,bench_interval_cycles,5.963
adige_part,bench_latency_cycles,16
adige_part,bench_load_end_ns,72350
adige_part,bench_load_start_ns,27146
adige_part,cell_area_um2,275742
adige_part,core_area_um2,1.75418e+06
adige_part,die_area_um2,1.81294e+06
adige_part,excepted_endpoints,0
adige_part,exceptions,6
adige_part,hold_slack_ns,0.012669
adige_part,period_ns,10
adige_part,power_mw,23.1834
adige_part,setup_slack_ns,0.094752
adige_part,synth_cells,18709
adige_part,timed_endpoints,13202
adige_part,wire_length_um,1.29602e+06
