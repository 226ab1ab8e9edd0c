name,figure,value
organetto_gsp,bench_group_cycles,7.75
organetto_gsp,bench_workload_end_ns,4821.2
organetto_gsp,bench_workload_start_ns,353.8
organetto_gsp,cell_area_um2,18214.9
organetto_gsp,core_area_um2,56771
organetto_gsp,die_area_um2,58973.2
organetto_gsp,excepted_endpoints,20
organetto_gsp,exceptions,6
organetto_gsp,hold_slack_ns,-0.126658
organetto_gsp,max_delays_ns,1.25
organetto_gsp,period_ns,1.25
organetto_gsp,setup_slack_ns,-0.304005
organetto_gsp,synth_cells,106141
organetto_gsp,timed_endpoints,91940
organetto_gsp,wire_length_um,1.09933e+06
