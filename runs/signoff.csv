name,figure,value
vcq,bench_cmds_per_cycle,1
vcq,bench_uncontended_latency_cycles,8
vcq,cell_area_um2,7928.28
vcq,core_area_um2,24855.7
vcq,die_area_um2,26274
vcq,excepted_endpoints,1032
vcq,exceptions,28
vcq,hold_slack_ns,0.005257
vcq,max_delays_ns,1.25
vcq,multicycles,15
vcq,period_ns,1.25
vcq,power_mw,90.5808
vcq,setup_slack_ns,0.004293
vcq,synth_cells,52814
vcq,timed_endpoints,69138
vcq,wire_length_um,537737
