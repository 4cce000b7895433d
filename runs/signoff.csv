name,figure,value
moira_fde,bench_cycles,20810
moira_fde,bench_sample_to_symbol_cycles,101
moira_fde,bench_steady_end_ns,14738
moira_fde,bench_steady_start_ns,12306
moira_fde,bench_sym_per_kcycle,1500
moira_fde,cell_area_um2,16011.5
moira_fde,core_area_um2,30556.9
moira_fde,die_area_um2,32177.2
moira_fde,excepted_endpoints,685
moira_fde,exceptions,12
moira_fde,hold_slack_ns,0.004288
moira_fde,max_delays_ns,0.709
moira_fde,period_ns,0.709
moira_fde,power_mw,125.358
moira_fde,setup_slack_ns,0.020199
moira_fde,synth_cells,92896
moira_fde,timed_endpoints,81106
moira_fde,wire_length_um,502367
