name,figure,value
vcq,bench_cmds_per_cycle,1
vcq,bench_uncontended_latency_cycles,8
vcq,cell_area_um2,7877.38
vcq,core_area_um2,24855.7
vcq,die_area_um2,26274
vcq,excepted_endpoints,1032
vcq,exceptions,27
vcq,hold_slack_ns,0.008212
vcq,max_delays_ns,1.25
vcq,multicycles,15
vcq,period_ns,1.25
vcq,power_mw,90.5719
vcq,setup_slack_ns,0.001066
vcq,synth_cells,53781
vcq,timed_endpoints,77292
vcq,wire_length_um,532460
