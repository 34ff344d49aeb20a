name,figure,value
fcs,bench_cycles,24576
fcs,bench_latency_cycles,2069
fcs,bench_line_cycles,1024
fcs,bench_pixels_per_cycle,1
fcs,bench_workload_end_ns,24208.1
fcs,bench_workload_start_ns,237.2
fcs,cell_area_um2,8770.99
fcs,core_area_um2,24199.1
fcs,die_area_um2,25642.6
fcs,excepted_endpoints,2922
fcs,exceptions,18
fcs,hold_slack_ns,0.004537
fcs,latency_beyond_two_lines_cycles,21
fcs,max_delays_ns,10.889
fcs,period_ns,0.889
fcs,power_mw,60.1267
fcs,setup_slack_ns,0.002871
fcs,synth_cells,54783
fcs,timed_endpoints,41609
fcs,wire_length_um,350211
