name,figure,value
wce-base,bench_latency_cycles,34
wce-base,bench_macs_per_cycle,36
wce-base,cell_area_um2,878790
wce-base,core_area_um2,2.05763e+06
wce-base,die_area_um2,2.17442e+06
wce-base,excepted_endpoints,916
wce-base,exceptions,15
wce-base,hold_slack_ns,0.10489
wce-base,max_delays_ns,6.7
wce-base,period_ns,6.734
wce-base,power_mw,44.4873
wce-base,setup_slack_ns,0.593971
wce-base,synth_cells,43300
wce-base,timed_endpoints,30747
wce-base,wire_length_um,3.23994e+06
wce-compact-base,bench_latency_cycles,34
wce-compact-base,bench_macs_per_cycle,36
wce-compact-base,cell_area_um2,890765
wce-compact-base,core_area_um2,1.64407e+06
wce-compact-base,die_area_um2,1.7496e+06
wce-compact-base,excepted_endpoints,916
wce-compact-base,exceptions,15
wce-compact-base,hold_slack_ns,0.086603
wce-compact-base,max_delays_ns,6.7
wce-compact-base,period_ns,6.734
wce-compact-base,power_mw,43.8231
wce-compact-base,setup_slack_ns,0.439142
wce-compact-base,synth_cells,43202
wce-compact-base,timed_endpoints,30904
wce-compact-base,wire_length_um,2.79648e+06
wce-compact-k5,bench_kernel5_macs_per_cycle,25
wce-compact-k5,bench_latency_cycles,34
wce-compact-k5,bench_macs_per_cycle,36
wce-compact-k5,cell_area_um2,896573
wce-compact-k5,core_area_um2,1.64407e+06
wce-compact-k5,die_area_um2,1.7496e+06
wce-compact-k5,excepted_endpoints,920
wce-compact-k5,exceptions,15
wce-compact-k5,hold_slack_ns,0.113241
wce-compact-k5,max_delays_ns,6.7
wce-compact-k5,period_ns,6.734
wce-compact-k5,power_mw,45.097
wce-compact-k5,setup_slack_ns,0.135834
wce-compact-k5,synth_cells,43947
wce-compact-k5,timed_endpoints,30910
wce-compact-k5,wire_length_um,3.00943e+06
wce-eco-base,bench_latency_cycles,34
wce-eco-base,bench_macs_per_cycle,36
wce-eco-base,cell_area_um2,880737
wce-eco-base,core_area_um2,2.05763e+06
wce-eco-base,die_area_um2,2.17442e+06
wce-eco-base,excepted_endpoints,916
wce-eco-base,exceptions,15
wce-eco-base,hold_slack_ns,0.104879
wce-eco-base,max_delays_ns,6.7
wce-eco-base,period_ns,6.734
wce-eco-base,power_mw,43.6805
wce-eco-base,setup_slack_ns,0.293352
wce-eco-base,synth_cells,43349
wce-eco-base,timed_endpoints,30777
wce-eco-base,wire_length_um,3.26093e+06
wce-eco-k5,bench_kernel5_macs_per_cycle,25
wce-eco-k5,bench_latency_cycles,34
wce-eco-k5,bench_macs_per_cycle,36
wce-eco-k5,cell_area_um2,889615
wce-eco-k5,core_area_um2,2.05763e+06
wce-eco-k5,die_area_um2,2.17442e+06
wce-eco-k5,excepted_endpoints,920
wce-eco-k5,exceptions,15
wce-eco-k5,hold_slack_ns,0.102143
wce-eco-k5,max_delays_ns,6.7
wce-eco-k5,period_ns,6.734
wce-eco-k5,power_mw,44.8022
wce-eco-k5,setup_slack_ns,0.383096
wce-eco-k5,synth_cells,44015
wce-eco-k5,timed_endpoints,30783
wce-eco-k5,wire_length_um,3.42322e+06
wce-k5,bench_kernel5_macs_per_cycle,25
wce-k5,bench_latency_cycles,34
wce-k5,bench_macs_per_cycle,36
wce-k5,cell_area_um2,887742
wce-k5,core_area_um2,2.05763e+06
wce-k5,die_area_um2,2.17442e+06
wce-k5,excepted_endpoints,920
wce-k5,exceptions,15
wce-k5,hold_slack_ns,0.102143
wce-k5,max_delays_ns,6.7
wce-k5,period_ns,6.734
wce-k5,power_mw,45.7435
wce-k5,setup_slack_ns,0.399286
wce-k5,synth_cells,43931
wce-k5,timed_endpoints,30753
wce-k5,wire_length_um,3.40244e+06
wce-r12a-base,bench_latency_cycles,34
wce-r12a-base,bench_macs_per_cycle,36
wce-r12a-base,cell_area_um2,897148
wce-r12a-base,core_area_um2,2.05763e+06
wce-r12a-base,die_area_um2,2.17442e+06
wce-r12a-base,excepted_endpoints,916
wce-r12a-base,exceptions,15
wce-r12a-base,hold_slack_ns,0.056903
wce-r12a-base,max_delays_ns,6.7
wce-r12a-base,period_ns,6.734
wce-r12a-base,power_mw,44.5744
wce-r12a-base,setup_slack_ns,0.305543
wce-r12a-base,synth_cells,43164
wce-r12a-base,timed_endpoints,30919
wce-r12a-base,wire_length_um,3.28851e+06
wce-r12a-k5,bench_kernel5_macs_per_cycle,25
wce-r12a-k5,bench_latency_cycles,34
wce-r12a-k5,bench_macs_per_cycle,36
wce-r12a-k5,cell_area_um2,905939
wce-r12a-k5,core_area_um2,2.05763e+06
wce-r12a-k5,die_area_um2,2.17442e+06
wce-r12a-k5,excepted_endpoints,920
wce-r12a-k5,exceptions,15
wce-r12a-k5,hold_slack_ns,0.045975
wce-r12a-k5,max_delays_ns,6.7
wce-r12a-k5,period_ns,6.734
wce-r12a-k5,power_mw,45.7931
wce-r12a-k5,setup_slack_ns,0.367502
wce-r12a-k5,synth_cells,44146
wce-r12a-k5,timed_endpoints,30923
wce-r12a-k5,wire_length_um,3.44615e+06
wce-r12b-base,bench_latency_cycles,34
wce-r12b-base,bench_macs_per_cycle,36
wce-r12b-base,cell_area_um2,897148
wce-r12b-base,core_area_um2,2.05763e+06
wce-r12b-base,die_area_um2,2.17442e+06
wce-r12b-base,excepted_endpoints,916
wce-r12b-base,exceptions,15
wce-r12b-base,hold_slack_ns,0.056903
wce-r12b-base,max_delays_ns,6.7
wce-r12b-base,period_ns,6.734
wce-r12b-base,power_mw,44.5747
wce-r12b-base,setup_slack_ns,0.305706
wce-r12b-base,synth_cells,43208
wce-r12b-base,timed_endpoints,30922
wce-r12b-base,wire_length_um,3.28894e+06
wce-r12b-k5,bench_kernel5_macs_per_cycle,25
wce-r12b-k5,bench_latency_cycles,34
wce-r12b-k5,bench_macs_per_cycle,36
wce-r12b-k5,cell_area_um2,905939
wce-r12b-k5,core_area_um2,2.05763e+06
wce-r12b-k5,die_area_um2,2.17442e+06
wce-r12b-k5,excepted_endpoints,920
wce-r12b-k5,exceptions,15
wce-r12b-k5,hold_slack_ns,0.045975
wce-r12b-k5,max_delays_ns,6.7
wce-r12b-k5,period_ns,6.734
wce-r12b-k5,power_mw,45.7943
wce-r12b-k5,setup_slack_ns,0.363973
wce-r12b-k5,synth_cells,44023
wce-r12b-k5,timed_endpoints,30926
wce-r12b-k5,wire_length_um,3.44701e+06
wce-r21-base,bench_latency_cycles,34
wce-r21-base,bench_macs_per_cycle,36
wce-r21-base,cell_area_um2,910620
wce-r21-base,core_area_um2,1.64407e+06
wce-r21-base,die_area_um2,1.7496e+06
wce-r21-base,excepted_endpoints,916
wce-r21-base,exceptions,15
wce-r21-base,hold_slack_ns,0.108191
wce-r21-base,max_delays_ns,6.7
wce-r21-base,period_ns,6.734
wce-r21-base,power_mw,36.6766
wce-r21-base,setup_slack_ns,0.653121
wce-r21-base,synth_cells,45491
wce-r21-base,timed_endpoints,31097
wce-r21-base,wire_length_um,3.01631e+06
wce-r21-k5,bench_kernel5_macs_per_cycle,25
wce-r21-k5,bench_latency_cycles,34
wce-r21-k5,bench_macs_per_cycle,36
wce-r21-k5,cell_area_um2,924941
wce-r21-k5,core_area_um2,1.64407e+06
wce-r21-k5,die_area_um2,1.7496e+06
wce-r21-k5,excepted_endpoints,920
wce-r21-k5,exceptions,15
wce-r21-k5,hold_slack_ns,0.08495
wce-r21-k5,max_delays_ns,6.7
wce-r21-k5,period_ns,6.734
wce-r21-k5,power_mw,38.2779
wce-r21-k5,setup_slack_ns,0.07378
wce-r21-k5,synth_cells,46319
wce-r21-k5,timed_endpoints,31105
wce-r21-k5,wire_length_um,3.1789e+06
wce-r22-148-base,bench_latency_cycles,34
wce-r22-148-base,bench_macs_per_cycle,36
wce-r22-148-base,cell_area_um2,911689
wce-r22-148-base,core_area_um2,1.64407e+06
wce-r22-148-base,die_area_um2,1.7496e+06
wce-r22-148-base,excepted_endpoints,916
wce-r22-148-base,exceptions,15
wce-r22-148-base,hold_slack_ns,0.102249
wce-r22-148-base,max_delays_ns,6
wce-r22-148-base,period_ns,6.734
wce-r22-148-base,power_mw,36.1059
wce-r22-148-base,setup_slack_ns,0.977017
wce-r22-148-base,synth_cells,45787
wce-r22-148-base,timed_endpoints,31103
wce-r22-148-base,wire_length_um,3.03966e+06
wce-r22-148-k5,bench_kernel5_macs_per_cycle,25
wce-r22-148-k5,bench_latency_cycles,34
wce-r22-148-k5,bench_macs_per_cycle,36
wce-r22-148-k5,cell_area_um2,924078
wce-r22-148-k5,core_area_um2,1.64407e+06
wce-r22-148-k5,die_area_um2,1.7496e+06
wce-r22-148-k5,excepted_endpoints,920
wce-r22-148-k5,exceptions,15
wce-r22-148-k5,hold_slack_ns,0.04883
wce-r22-148-k5,max_delays_ns,6
wce-r22-148-k5,period_ns,6.734
wce-r22-148-k5,power_mw,37.8427
wce-r22-148-k5,setup_slack_ns,0.839569
wce-r22-148-k5,synth_cells,47029
wce-r22-148-k5,timed_endpoints,31111
wce-r22-148-k5,wire_length_um,3.32189e+06
wce-r22-base,bench_latency_cycles,34
wce-r22-base,bench_macs_per_cycle,36
wce-r22-base,cell_area_um2,911689
wce-r22-base,core_area_um2,1.64407e+06
wce-r22-base,die_area_um2,1.7496e+06
wce-r22-base,excepted_endpoints,916
wce-r22-base,exceptions,15
wce-r22-base,hold_slack_ns,0.102249
wce-r22-base,max_delays_ns,6
wce-r22-base,period_ns,6.06
wce-r22-base,power_mw,39.6134
wce-r22-base,setup_slack_ns,0.303017
wce-r22-base,synth_cells,45787
wce-r22-base,timed_endpoints,31103
wce-r22-base,wire_length_um,3.03966e+06
wce-r22-k5,bench_kernel5_macs_per_cycle,25
wce-r22-k5,bench_latency_cycles,34
wce-r22-k5,bench_macs_per_cycle,36
wce-r22-k5,cell_area_um2,924078
wce-r22-k5,core_area_um2,1.64407e+06
wce-r22-k5,die_area_um2,1.7496e+06
wce-r22-k5,excepted_endpoints,920
wce-r22-k5,exceptions,15
wce-r22-k5,hold_slack_ns,0.04883
wce-r22-k5,max_delays_ns,6
wce-r22-k5,period_ns,6.06
wce-r22-k5,power_mw,41.625
wce-r22-k5,setup_slack_ns,0.165569
wce-r22-k5,synth_cells,47029
wce-r22-k5,timed_endpoints,31111
wce-r22-k5,wire_length_um,3.32189e+06
wce-r23-148-base,bench_latency_cycles,34
wce-r23-148-base,bench_macs_per_cycle,36
wce-r23-148-base,cell_area_um2,925761
wce-r23-148-base,core_area_um2,1.64407e+06
wce-r23-148-base,die_area_um2,1.7496e+06
wce-r23-148-base,excepted_endpoints,916
wce-r23-148-base,exceptions,15
wce-r23-148-base,hold_slack_ns,0.061229
wce-r23-148-base,max_delays_ns,6
wce-r23-148-base,period_ns,6.734
wce-r23-148-base,power_mw,36.9843
wce-r23-148-base,setup_slack_ns,0.861731
wce-r23-148-base,synth_cells,45910
wce-r23-148-base,timed_endpoints,31142
wce-r23-148-base,wire_length_um,3.12699e+06
wce-r23-148-k5,bench_kernel5_macs_per_cycle,25
wce-r23-148-k5,bench_latency_cycles,34
wce-r23-148-k5,bench_macs_per_cycle,36
wce-r23-148-k5,cell_area_um2,919747
wce-r23-148-k5,core_area_um2,1.64407e+06
wce-r23-148-k5,die_area_um2,1.7496e+06
wce-r23-148-k5,excepted_endpoints,920
wce-r23-148-k5,exceptions,15
wce-r23-148-k5,hold_slack_ns,0.070926
wce-r23-148-k5,max_delays_ns,6
wce-r23-148-k5,period_ns,6.734
wce-r23-148-k5,power_mw,37.2427
wce-r23-148-k5,setup_slack_ns,0.860705
wce-r23-148-k5,synth_cells,47176
wce-r23-148-k5,timed_endpoints,31171
wce-r23-148-k5,wire_length_um,3.16953e+06
wce-r23-base,bench_latency_cycles,34
wce-r23-base,bench_macs_per_cycle,36
wce-r23-base,cell_area_um2,925761
wce-r23-base,core_area_um2,1.64407e+06
wce-r23-base,die_area_um2,1.7496e+06
wce-r23-base,excepted_endpoints,916
wce-r23-base,exceptions,15
wce-r23-base,hold_slack_ns,0.061229
wce-r23-base,max_delays_ns,6
wce-r23-base,period_ns,6.06
wce-r23-base,power_mw,40.5535
wce-r23-base,setup_slack_ns,0.187729
wce-r23-base,synth_cells,45910
wce-r23-base,timed_endpoints,31142
wce-r23-base,wire_length_um,3.12699e+06
wce-r23-k5,bench_kernel5_macs_per_cycle,25
wce-r23-k5,bench_latency_cycles,34
wce-r23-k5,bench_macs_per_cycle,36
wce-r23-k5,cell_area_um2,919747
wce-r23-k5,core_area_um2,1.64407e+06
wce-r23-k5,die_area_um2,1.7496e+06
wce-r23-k5,excepted_endpoints,920
wce-r23-k5,exceptions,15
wce-r23-k5,hold_slack_ns,0.070926
wce-r23-k5,max_delays_ns,6
wce-r23-k5,period_ns,6.06
wce-r23-k5,power_mw,40.9743
wce-r23-k5,setup_slack_ns,0.186706
wce-r23-k5,synth_cells,47176
wce-r23-k5,timed_endpoints,31171
wce-r23-k5,wire_length_um,3.16953e+06
