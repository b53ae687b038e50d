name,figure,value
dematch_partition,bench_amplitudes_per_cycle,16
dematch_partition,bench_busy_from_ns,701.5
dematch_partition,bench_busy_to_ns,2063.5
dematch_partition,bench_cycles,2694
dematch_partition,bench_latency_cycles,550
dematch_partition,cell_area_um2,8120.8
dematch_partition,core_area_um2,16182.2
dematch_partition,die_area_um2,16740.6
dematch_partition,excepted_endpoints,0
dematch_partition,exceptions,2
dematch_partition,hold_slack_ns,0.007832
dematch_partition,period_ns,1
dematch_partition,power_mw,51.1176
dematch_partition,setup_slack_ns,0.147002
dematch_partition,synth_cells,52790
dematch_partition,timed_endpoints,72892
dematch_partition,wire_length_um,270544
firn_ddm,bench_amplitudes_per_cycle,16
firn_ddm,bench_busy_from_ns,701.5
firn_ddm,bench_busy_to_ns,2063.5
firn_ddm,bench_cycles,2694
firn_ddm,bench_latency_cycles,550
firn_ddm,cell_area_um2,1778.06
firn_ddm,core_area_um2,87974.1
firn_ddm,die_area_um2,89263.4
firn_ddm,excepted_endpoints,32
firn_ddm,exceptions,6
firn_ddm,hold_slack_ns,0.008086
firn_ddm,max_delays_ns,3
firn_ddm,period_ns,1
firn_ddm,power_mw,220.65
firn_ddm,setup_slack_ns,0.083649
firn_ddm,synth_cells,10368
firn_ddm,timed_endpoints,21416
firn_ddm,wire_length_um,174698
