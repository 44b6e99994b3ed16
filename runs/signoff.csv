name,figure,value
tge,bench_block_interval_cycles,3328
tge,bench_latency_cycles,3328
tge,cell_area_um2,32952.6
tge,core_area_um2,53691.7
tge,die_area_um2,57890.8
tge,die_aspect,1.60227
tge,excepted_endpoints,316
tge,exceptions,16
tge,hold_slack_ns,0.007295
tge,max_delays_ns,10.69
tge,period_ns,0.69
tge,power_mw,183.063
tge,setup_slack_ns,0.009079
tge,synth_cells,175328
tge,throughput_gsps,1.67224
tge,timed_endpoints,156776
tge,wire_length_um,991211
tge_eco1,bench_block_interval_cycles,3328
tge_eco1,bench_latency_cycles,3328
tge_eco1,cell_area_um2,32959.2
tge_eco1,core_area_um2,53691.7
tge_eco1,die_area_um2,57890.8
tge_eco1,die_aspect,1.60227
tge_eco1,excepted_endpoints,320
tge_eco1,exceptions,16
tge_eco1,hold_slack_ns,0.007295
tge_eco1,max_delays_ns,10.69
tge_eco1,period_ns,0.69
tge_eco1,power_mw,182.992
tge_eco1,setup_slack_ns,0.009079
tge_eco1,synth_cells,176239
tge_eco1,throughput_gsps,1.67224
tge_eco1,timed_endpoints,156800
tge_eco1,wire_length_um,991891
tge_eco2,bench_block_interval_cycles,3328
tge_eco2,bench_latency_cycles,3328
tge_eco2,cell_area_um2,31710.8
tge_eco2,core_area_um2,53691.7
tge_eco2,die_area_um2,57890.8
tge_eco2,die_aspect,1.60227
tge_eco2,excepted_endpoints,324
tge_eco2,exceptions,16
tge_eco2,hold_slack_ns,0.00708
tge_eco2,max_delays_ns,10.69
tge_eco2,period_ns,0.69
tge_eco2,power_mw,165.578
tge_eco2,setup_slack_ns,0.013917
tge_eco2,synth_cells,154256
tge_eco2,throughput_gsps,1.67224
tge_eco2,timed_endpoints,158982
tge_eco2,wire_length_um,914761
tge_gated,bench_block_interval_cycles,3328
tge_gated,bench_latency_cycles,3328
tge_gated,cell_area_um2,31709.5
tge_gated,core_area_um2,53691.7
tge_gated,die_area_um2,57890.8
tge_gated,die_aspect,1.60227
tge_gated,excepted_endpoints,320
tge_gated,exceptions,16
tge_gated,hold_slack_ns,0.00708
tge_gated,max_delays_ns,10.69
tge_gated,period_ns,0.69
tge_gated,power_mw,165.573
tge_gated,setup_slack_ns,0.013917
tge_gated,synth_cells,153430
tge_gated,throughput_gsps,1.67224
tge_gated,timed_endpoints,158974
tge_gated,wire_length_um,914625
