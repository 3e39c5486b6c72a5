name,figure,value
wce-base,bench_latency_cycles,34
wce-base,bench_macs_per_cycle,36
wce-base,cell_area_um2,876727
wce-base,core_area_um2,2.05763e+06
wce-base,die_area_um2,2.17442e+06
wce-base,excepted_endpoints,916
wce-base,exceptions,15
wce-base,hold_slack_ns,0.108598
wce-base,max_delays_ns,6.7
wce-base,period_ns,6.734
wce-base,power_mw,43.4888
wce-base,setup_slack_ns,0.007837
wce-base,synth_cells,43080
wce-base,timed_endpoints,30499
wce-base,wire_length_um,3.17884e+06
