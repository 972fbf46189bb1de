name,figure,value
gadag_rdm,bench_cycles,4538
gadag_rdm,bench_idle_from_ns,1554
gadag_rdm,bench_idle_to_ns,2982
gadag_rdm,bench_read_latency_max,4
gadag_rdm,bench_short_values_per_kcycle,16650
gadag_rdm,bench_turnover_values_per_kcycle,13518
gadag_rdm,bench_values_per_kcycle,32000
gadag_rdm,bench_workload_from_ns,570
gadag_rdm,bench_workload_to_ns,2985
gadag_rdm,bench_write_latency_max,8
gadag_rdm,cell_area_um2,34083
gadag_rdm,core_area_um2,51760.2
gadag_rdm,die_area_um2,53785
gadag_rdm,excepted_endpoints,984
gadag_rdm,exceptions,14
gadag_rdm,hold_slack_ns,0.000797
gadag_rdm,max_delays_ns,10.714
gadag_rdm,period_ns,0.714
gadag_rdm,power_mw,334.644
gadag_rdm,setup_slack_ns,-1.12389
gadag_rdm,synth_cells,183573
gadag_rdm,timed_endpoints,100342
gadag_rdm,wire_length_um,5.04715e+06
