name,figure,value
moira_fde,bench_cycles,20007
moira_fde,bench_sample_to_symbol_cycles,101
moira_fde,bench_steady_end_ns,14169
moira_fde,bench_steady_start_ns,11750
moira_fde,bench_sym_per_kcycle,1500
moira_fde,cell_area_um2,16079.6
moira_fde,core_area_um2,30556.9
moira_fde,die_area_um2,32177.2
moira_fde,excepted_endpoints,676
moira_fde,exceptions,12
moira_fde,hold_slack_ns,0.007334
moira_fde,max_delays_ns,0.709
moira_fde,period_ns,0.709
moira_fde,power_mw,158.29
moira_fde,setup_slack_ns,0.024579
moira_fde,synth_cells,95480
moira_fde,timed_endpoints,80926
moira_fde,wire_length_um,499903
moira_fde_eco1,bench_cycles,20810
moira_fde_eco1,bench_sample_to_symbol_cycles,101
moira_fde_eco1,bench_steady_end_ns,14738
moira_fde_eco1,bench_steady_start_ns,12306
moira_fde_eco1,bench_sym_per_kcycle,1500
moira_fde_eco1,cell_area_um2,16109.1
moira_fde_eco1,core_area_um2,30556.9
moira_fde_eco1,die_area_um2,32177.2
moira_fde_eco1,excepted_endpoints,685
moira_fde_eco1,exceptions,12
moira_fde_eco1,hold_slack_ns,0.007355
moira_fde_eco1,max_delays_ns,0.709
moira_fde_eco1,period_ns,0.709
moira_fde_eco1,power_mw,158.355
moira_fde_eco1,setup_slack_ns,0.024541
moira_fde_eco1,synth_cells,95643
moira_fde_eco1,timed_endpoints,81046
moira_fde_eco1,wire_length_um,509050
