name,figure,value
rpt,bench_count_pairs_per_cycle,8
rpt,bench_idle_latency_cycles,11
rpt,bench_scatter_pairs_per_cycle,6.533
rpt,cell_area_um2,2159.36
rpt,core_area_um2,119812
rpt,die_area_um2,119812
rpt,excepted_endpoints,4
rpt,exceptions,12
rpt,hold_slack_ns,0.020627
rpt,max_delays_ns,0.943
rpt,period_ns,0.943
rpt,power_mw,211.585
rpt,setup_slack_ns,0.012273
rpt,synth_cells,5186
rpt,timed_endpoints,18136
rpt,wire_length_um,504790
rpt_lane,bench_count_pairs_per_cycle,8
rpt_lane,bench_idle_latency_cycles,11
rpt_lane,bench_scatter_pairs_per_cycle,6.533
rpt_lane,cell_area_um2,3521.93
rpt_lane,core_area_um2,7273.79
rpt_lane,die_area_um2,14500.9
rpt_lane,excepted_endpoints,0
rpt_lane,exceptions,4
rpt_lane,hold_slack_ns,0.011421
rpt_lane,period_ns,0.943
rpt_lane,power_mw,50.8578
rpt_lane,setup_slack_ns,0.018503
rpt_lane,synth_cells,15553
rpt_lane,timed_endpoints,26634
rpt_lane,wire_length_um,254823
rpt_revb,bench_count_pairs_per_cycle,8
rpt_revb,bench_idle_latency_cycles,11
rpt_revb,bench_scatter_pairs_per_cycle,6.533
rpt_revb,cell_area_um2,2159.36
rpt_revb,core_area_um2,119812
rpt_revb,die_area_um2,119812
rpt_revb,excepted_endpoints,4
rpt_revb,exceptions,12
rpt_revb,hold_slack_ns,0.020618
rpt_revb,max_delays_ns,0.943
rpt_revb,period_ns,0.943
rpt_revb,power_mw,211.586
rpt_revb,setup_slack_ns,0.012232
rpt_revb,synth_cells,5169
rpt_revb,timed_endpoints,18136
rpt_revb,wire_length_um,504970
rpt_scatter,bench_count_pairs_per_cycle,8
rpt_scatter,bench_idle_latency_cycles,11
rpt_scatter,bench_scatter_pairs_per_cycle,6.533
rpt_scatter,cell_area_um2,5822.96
rpt_scatter,core_area_um2,10659.7
rpt_scatter,die_area_um2,10702.9
rpt_scatter,excepted_endpoints,0
rpt_scatter,exceptions,4
rpt_scatter,hold_slack_ns,0.011612
rpt_scatter,period_ns,0.943
rpt_scatter,power_mw,5.91425
rpt_scatter,setup_slack_ns,0.031616
rpt_scatter,synth_cells,28333
rpt_scatter,timed_endpoints,28624
rpt_scatter,wire_length_um,435524
rpt_scatter_revb,bench_count_pairs_per_cycle,8
rpt_scatter_revb,bench_idle_latency_cycles,11
rpt_scatter_revb,bench_scatter_pairs_per_cycle,6.533
rpt_scatter_revb,cell_area_um2,5822.96
rpt_scatter_revb,core_area_um2,10659.7
rpt_scatter_revb,die_area_um2,10702.9
rpt_scatter_revb,excepted_endpoints,0
rpt_scatter_revb,exceptions,4
rpt_scatter_revb,hold_slack_ns,0.01185
rpt_scatter_revb,period_ns,0.943
rpt_scatter_revb,power_mw,5.91443
rpt_scatter_revb,setup_slack_ns,0.031616
rpt_scatter_revb,synth_cells,28439
rpt_scatter_revb,timed_endpoints,28624
rpt_scatter_revb,wire_length_um,435558
