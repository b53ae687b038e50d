name,figure,value
dematch_partition,bench_amplitudes_per_cycle,16
dematch_partition,bench_busy_from_ns,701.5
dematch_partition,bench_busy_to_ns,2063.5
dematch_partition,bench_cycles,2694
dematch_partition,bench_latency_cycles,550
dematch_partition,cell_area_um2,8127.99
dematch_partition,core_area_um2,16993.5
dematch_partition,die_area_um2,17565.8
dematch_partition,excepted_endpoints,0
dematch_partition,exceptions,2
dematch_partition,hold_slack_ns,-0.003553
dematch_partition,period_ns,1
dematch_partition,power_mw,49.7381
dematch_partition,setup_slack_ns,0.014392
dematch_partition,synth_cells,52804
dematch_partition,timed_endpoints,72892
dematch_partition,wire_length_um,272806
