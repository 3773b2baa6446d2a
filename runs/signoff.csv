name,figure,value
dme,bench_drain_cycles_4_beats,4
dme,bench_first_target_latency,2769
dme,bench_output_bytes_per_cycle,3.12
dme,bench_positions,3
dme,bench_target_cycles,2753
dme,bench_target_cycles_at_4_positions,2064
dme,cell_area_um2,11513.3
dme,core_area_um2,67337.6
dme,die_area_um2,69646.2
dme,excepted_endpoints,24208
dme,exceptions,26
dme,hold_slack_ns,0.006023
dme,max_delays_ns,51
dme,period_ns,1
dme,power_mw,114.414
dme,setup_slack_ns,0.007561
dme,synth_cells,65598
dme,target_cycles_at_4_positions,2064.75
dme,timed_endpoints,52535
dme,wire_length_um,783546
