name,figure,value
pta,bench_egress_cycles_per_flit,8
pta,bench_g3_egress_cycles_per_flit,8
pta,bench_g3_ingress_cycles_per_flit,8
pta,bench_ingress_cycles_per_flit,8
pta,bench_nak_replay_cycles,5
pta,bench_phase_egress_cycles_per_flit,8
pta,bench_phase_ingress_cycles_per_flit,8
pta,cell_area_um2,6539.63
pta,core_area_um2,18790.3
pta,die_area_um2,19424.2
pta,excepted_endpoints,3786
pta,exceptions,63
pta,hold_slack_ns,0.010323
pta,max_delays_ns,1
pta,period_ns,1
pta,power_mw,69.7096
pta,setup_slack_ns,0.062539
pta,synth_cells,27616
pta,timed_endpoints,65285
pta,wire_length_um,309373
