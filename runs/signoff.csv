name,figure,value
adige_part,bench_bist_end_ns,325030
adige_part,bench_bist_start_ns,210600
adige_part,bench_interval_cycles,5.963
adige_part,bench_latency_cycles,16
adige_part,bench_load_end_ns,72350
adige_part,bench_load_start_ns,27146
adige_part,cell_area_um2,277371
adige_part,core_area_um2,1.59799e+06
adige_part,die_area_um2,1.65476e+06
adige_part,excepted_endpoints,0
adige_part,exceptions,6
adige_part,hold_slack_ns,0.033203
adige_part,period_ns,10
adige_part,power_mw,23.2262
adige_part,setup_slack_ns,0.016128
adige_part,synth_cells,18709
adige_part,timed_endpoints,13202
adige_part,wire_length_um,1.32019e+06
adige_top,bench_bist_end_ns,325030
adige_top,bench_bist_start_ns,210600
adige_top,bench_interval_cycles,5.963
adige_top,bench_latency_cycles,16
adige_top,bench_load_end_ns,72350
adige_top,bench_load_start_ns,27146
adige_top,cell_area_um2,478036
adige_top,core_area_um2,9.14359e+06
adige_top,die_area_um2,9.28267e+06
adige_top,excepted_endpoints,856
adige_top,exceptions,20
adige_top,hold_slack_ns,0.050248
adige_top,max_delays_ns,120
adige_top,period_ns,10
adige_top,power_mw,115.511
adige_top,setup_slack_ns,0.154562
adige_top,synth_cells,16041
adige_top,timed_endpoints,40500
adige_top,wire_length_um,2.67057e+06
adige_top_eco,bench_bist_end_ns,772006
adige_top_eco,bench_bist_start_ns,592360
adige_top_eco,bench_interval_cycles,5.963
adige_top_eco,bench_latency_cycles,16
adige_top_eco,bench_load_end_ns,72350
adige_top_eco,bench_load_start_ns,27146
adige_top_eco,cell_area_um2,478283
adige_top_eco,core_area_um2,9.14359e+06
adige_top_eco,die_area_um2,9.28267e+06
adige_top_eco,excepted_endpoints,856
adige_top_eco,exceptions,20
adige_top_eco,hold_slack_ns,0.050251
adige_top_eco,max_delays_ns,120
adige_top_eco,period_ns,10
adige_top_eco,power_mw,115.518
adige_top_eco,setup_slack_ns,0.148614
adige_top_eco,synth_cells,16035
adige_top_eco,timed_endpoints,40512
adige_top_eco,wire_length_um,2.67537e+06
adige_top_r40,bench_bist_end_ns,1.7499e+06
adige_top_r40,bench_bist_start_ns,1.57033e+06
adige_top_r40,bench_interval_cycles,5.963
adige_top_r40,bench_latency_cycles,16
adige_top_r40,bench_load_end_ns,72350
adige_top_r40,bench_load_start_ns,27146
adige_top_r40,cell_area_um2,480562
adige_top_r40,core_area_um2,9.14359e+06
adige_top_r40,die_area_um2,9.28267e+06
adige_top_r40,excepted_endpoints,856
adige_top_r40,exceptions,20
adige_top_r40,hold_slack_ns,0.053116
adige_top_r40,max_delays_ns,120
adige_top_r40,period_ns,10
adige_top_r40,power_mw,115.577
adige_top_r40,setup_slack_ns,0.289363
adige_top_r40,synth_cells,16164
adige_top_r40,timed_endpoints,40576
adige_top_r40,wire_length_um,2.71067e+06
adige_top_r50,bench_bist_end_ns,1.7499e+06
adige_top_r50,bench_bist_start_ns,1.57033e+06
adige_top_r50,bench_interval_cycles,5.963
adige_top_r50,bench_latency_cycles,16
adige_top_r50,bench_load_end_ns,72350
adige_top_r50,bench_load_start_ns,27146
adige_top_r50,cell_area_um2,482293
adige_top_r50,core_area_um2,9.14359e+06
adige_top_r50,die_area_um2,9.28267e+06
adige_top_r50,excepted_endpoints,856
adige_top_r50,exceptions,20
adige_top_r50,hold_slack_ns,0.056435
adige_top_r50,max_delays_ns,120
adige_top_r50,period_ns,10
adige_top_r50,power_mw,115.597
adige_top_r50,setup_slack_ns,0.307494
adige_top_r50,synth_cells,16132
adige_top_r50,timed_endpoints,40348
adige_top_r50,wire_length_um,2.74351e+06
adige_top_r62,bench_bist_end_ns,1.7499e+06
adige_top_r62,bench_bist_start_ns,1.57033e+06
adige_top_r62,bench_interval_cycles,5.963
adige_top_r62,bench_latency_cycles,16
adige_top_r62,bench_load_end_ns,72350
adige_top_r62,bench_load_start_ns,27146
adige_top_r62,cell_area_um2,483236
adige_top_r62,core_area_um2,9.14359e+06
adige_top_r62,die_area_um2,9.28267e+06
adige_top_r62,excepted_endpoints,860
adige_top_r62,exceptions,20
adige_top_r62,hold_slack_ns,0.056435
adige_top_r62,max_delays_ns,120
adige_top_r62,period_ns,10
adige_top_r62,power_mw,115.635
adige_top_r62,setup_slack_ns,0.307375
adige_top_r62,synth_cells,16187
adige_top_r62,timed_endpoints,40360
adige_top_r62,wire_length_um,2.75392e+06
