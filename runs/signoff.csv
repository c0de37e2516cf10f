name,figure,value
tps,bench_cycles,4758
tps,bench_lanes,4
tps,bench_quads_per_kcycle,500
tps,cell_area_um2,8318.05
tps,core_area_um2,28964
tps,die_area_um2,30485
tps,excepted_endpoints,4646
tps,exceptions,20
tps,hold_slack_ns,0.005256
tps,max_delays_ns,11.111
tps,period_ns,1.111
tps,power_mw,72.4315
tps,setup_slack_ns,0.020978
tps,synth_cells,54721
tps,throughput_ratio,1000
tps,timed_endpoints,105646
tps,wire_length_um,405411
tps-idcode2,bench_cycles,4758
tps-idcode2,bench_lanes,4
tps-idcode2,bench_quads_per_kcycle,500
tps-idcode2,cell_area_um2,8251.59
tps-idcode2,core_area_um2,28964
tps-idcode2,die_area_um2,30485
tps-idcode2,excepted_endpoints,4646
tps-idcode2,exceptions,20
tps-idcode2,hold_slack_ns,0.004905
tps-idcode2,max_delays_ns,11.111
tps-idcode2,period_ns,1.111
tps-idcode2,power_mw,72.2483
tps-idcode2,setup_slack_ns,0.010145
tps-idcode2,synth_cells,55027
tps-idcode2,throughput_ratio,1000
tps-idcode2,timed_endpoints,105626
tps-idcode2,wire_length_um,396053
