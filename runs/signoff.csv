name,figure,value
pta,bench_egress_cycles_per_flit,8
pta,bench_g3_egress_cycles_per_flit,8
pta,bench_g3_ingress_cycles_per_flit,8
pta,bench_ingress_cycles_per_flit,8
pta,bench_nak_replay_cycles,5
pta,bench_phase_egress_cycles_per_flit,8
pta,bench_phase_ingress_cycles_per_flit,8
pta,cell_area_um2,6654.34
pta,core_area_um2,18790.3
pta,die_area_um2,19424.2
pta,excepted_endpoints,7578
pta,exceptions,67
pta,hold_slack_ns,0.01172
pta,max_delays_ns,1.9091
pta,period_ns,0.9091
pta,power_mw,70.172
pta,setup_slack_ns,0.036507
pta,synth_cells,27891
pta,timed_endpoints,109189
pta,wire_length_um,316328
pta_derivative,bench_egress_cycles_per_flit,8
pta_derivative,bench_g3_egress_cycles_per_flit,8
pta_derivative,bench_g3_ingress_cycles_per_flit,8
pta_derivative,bench_ingress_cycles_per_flit,8
pta_derivative,bench_nak_replay_cycles,5
pta_derivative,bench_phase_egress_cycles_per_flit,8
pta_derivative,bench_phase_ingress_cycles_per_flit,8
pta_derivative,cell_area_um2,6571.86
pta_derivative,core_area_um2,18790.3
pta_derivative,die_area_um2,19424.2
pta_derivative,excepted_endpoints,7578
pta_derivative,exceptions,67
pta_derivative,hold_slack_ns,0.011246
pta_derivative,max_delays_ns,1.9091
pta_derivative,period_ns,0.9091
pta_derivative,setup_slack_ns,0.038403
pta_derivative,synth_cells,27792
pta_derivative,timed_endpoints,108859
pta_derivative,wire_length_um,307780
