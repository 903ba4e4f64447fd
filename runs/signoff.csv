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
