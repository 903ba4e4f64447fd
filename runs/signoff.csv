name,figure,value
hkc,bench_reply_interval_cycles,2
hkc,bench_reply_latency_cycles,6
hkc,cell_area_um2,8738.2
hkc,core_area_um2,56768.7
hkc,die_area_um2,57811.7
hkc,excepted_endpoints,0
hkc,exceptions,2
hkc,hold_slack_ns,0.008928
hkc,period_ns,0.941
hkc,power_mw,125.777
hkc,setup_slack_ns,0.053737
hkc,synth_cells,45050
hkc,timed_endpoints,56532
hkc,wire_length_um,571142
hkc_delete,bench_reply_interval_cycles,2
hkc_delete,bench_reply_latency_cycles,6
hkc_delete,cell_area_um2,8758.86
hkc_delete,core_area_um2,56768.7
hkc_delete,die_area_um2,57811.7
hkc_delete,excepted_endpoints,0
hkc_delete,exceptions,2
hkc_delete,hold_slack_ns,0.007098
hkc_delete,period_ns,0.941
hkc_delete,power_mw,126.461
hkc_delete,setup_slack_ns,0.056531
hkc_delete,synth_cells,45046
hkc_delete,timed_endpoints,56532
hkc_delete,wire_length_um,570786
hkc_fast,bench_reply_interval_cycles,2
hkc_fast,bench_reply_latency_cycles,6
hkc_fast,cell_area_um2,8889.67
hkc_fast,core_area_um2,56768.7
hkc_fast,die_area_um2,57811.7
hkc_fast,excepted_endpoints,0
hkc_fast,exceptions,2
hkc_fast,hold_slack_ns,0.006935
hkc_fast,period_ns,0.8
hkc_fast,power_mw,148.678
hkc_fast,setup_slack_ns,0.029828
hkc_fast,synth_cells,45512
hkc_fast,throughput_mrps,625
hkc_fast,timed_endpoints,56532
hkc_fast,wire_length_um,574862
hkc_fast_drop,bench_reply_interval_cycles,2
hkc_fast_drop,bench_reply_latency_cycles,6
hkc_fast_drop,cell_area_um2,8889.67
hkc_fast_drop,core_area_um2,56768.7
hkc_fast_drop,die_area_um2,57811.7
hkc_fast_drop,excepted_endpoints,0
hkc_fast_drop,exceptions,2
hkc_fast_drop,hold_slack_ns,0.006935
hkc_fast_drop,period_ns,0.8
hkc_fast_drop,power_mw,148.685
hkc_fast_drop,setup_slack_ns,0.029828
hkc_fast_drop,synth_cells,45496
hkc_fast_drop,throughput_mrps,625
hkc_fast_drop,timed_endpoints,56536
hkc_fast_drop,wire_length_um,575637
hkc_lp,bench_reply_interval_cycles,2
hkc_lp,bench_reply_latency_cycles,6
hkc_lp,cell_area_um2,9077.99
hkc_lp,cell_power_mw,12.1693
hkc_lp,core_area_um2,56768.7
hkc_lp,die_area_um2,57811.7
hkc_lp,excepted_endpoints,0
hkc_lp,exceptions,2
hkc_lp,hold_slack_ns,0.009833
hkc_lp,period_ns,0.941
hkc_lp,power_mw,79.5805
hkc_lp,setup_slack_ns,0.038914
hkc_lp,synth_cells,45494
hkc_lp,throughput_mrps,531.35
hkc_lp,timed_endpoints,57310
hkc_lp,wire_length_um,608752
hkc_lp_reset,bench_reply_interval_cycles,2
hkc_lp_reset,bench_reply_latency_cycles,6
hkc_lp_reset,cell_area_um2,9077.99
hkc_lp_reset,cell_power_mw,12.1698
hkc_lp_reset,core_area_um2,56768.7
hkc_lp_reset,die_area_um2,57811.7
hkc_lp_reset,excepted_endpoints,0
hkc_lp_reset,exceptions,2
hkc_lp_reset,hold_slack_ns,0.009833
hkc_lp_reset,period_ns,0.941
hkc_lp_reset,power_mw,79.581
hkc_lp_reset,setup_slack_ns,0.038702
hkc_lp_reset,synth_cells,45504
hkc_lp_reset,throughput_mrps,531.35
hkc_lp_reset,timed_endpoints,57310
hkc_lp_reset,wire_length_um,608845
