name,figure,value
grasse_prs,bench_latency_cycles,1587
grasse_prs,bench_symbol_cycles,1316
grasse_prs,cell_area_um2,8312.01
grasse_prs,core_area_um2,23720.5
grasse_prs,die_area_um2,26539
grasse_prs,excepted_endpoints,0
grasse_prs,exceptions,2
grasse_prs,hold_slack_ns,0.009101
grasse_prs,period_ns,0.941
grasse_prs,power_mw,75.9518
grasse_prs,setup_slack_ns,0.055325
grasse_prs,synth_cells,47561
grasse_prs,timed_endpoints,54152
grasse_prs,wire_length_um,501039
grasse_prs_1200,bench_latency_cycles,1587
grasse_prs_1200,bench_symbol_cycles,1316
grasse_prs_1200,cell_area_um2,8389.32
grasse_prs_1200,core_area_um2,23720.5
grasse_prs_1200,die_area_um2,26539
grasse_prs_1200,excepted_endpoints,0
grasse_prs_1200,exceptions,4
grasse_prs_1200,hold_slack_ns,0.00904
grasse_prs_1200,period_ns,0.833
grasse_prs_1200,power_mw,86.5432
grasse_prs_1200,setup_slack_ns,0.055884
grasse_prs_1200,synth_cells,48099
grasse_prs_1200,timed_endpoints,43474
grasse_prs_1200,wire_length_um,497956
grasse_prs_1200_eco2,bench_latency_cycles,1587
grasse_prs_1200_eco2,bench_symbol_cycles,1316
grasse_prs_1200_eco2,cell_area_um2,8389.32
grasse_prs_1200_eco2,core_area_um2,23720.5
grasse_prs_1200_eco2,die_area_um2,26539
grasse_prs_1200_eco2,excepted_endpoints,0
grasse_prs_1200_eco2,exceptions,2
grasse_prs_1200_eco2,hold_slack_ns,0.009048
grasse_prs_1200_eco2,period_ns,0.833
grasse_prs_1200_eco2,power_mw,86.5437
grasse_prs_1200_eco2,setup_slack_ns,0.055904
grasse_prs_1200_eco2,synth_cells,48200
grasse_prs_1200_eco2,timed_endpoints,54152
grasse_prs_1200_eco2,wire_length_um,498267
grasse_prs_1200_eco3,bench_latency_cycles,1587
grasse_prs_1200_eco3,bench_symbol_cycles,1316
grasse_prs_1200_eco3,cell_area_um2,8466.15
grasse_prs_1200_eco3,core_area_um2,23720.5
grasse_prs_1200_eco3,die_area_um2,26539
grasse_prs_1200_eco3,excepted_endpoints,0
grasse_prs_1200_eco3,exceptions,2
grasse_prs_1200_eco3,hold_slack_ns,0.00866
grasse_prs_1200_eco3,period_ns,0.833
grasse_prs_1200_eco3,power_mw,86.3537
grasse_prs_1200_eco3,setup_slack_ns,0.042668
grasse_prs_1200_eco3,synth_cells,48954
grasse_prs_1200_eco3,timed_endpoints,54242
grasse_prs_1200_eco3,wire_length_um,500731
grasse_prs_eco1,bench_latency_cycles,1587
grasse_prs_eco1,bench_symbol_cycles,1316
grasse_prs_eco1,cell_area_um2,8312.19
grasse_prs_eco1,core_area_um2,23720.5
grasse_prs_eco1,die_area_um2,26539
grasse_prs_eco1,excepted_endpoints,0
grasse_prs_eco1,exceptions,2
grasse_prs_eco1,hold_slack_ns,0.009115
grasse_prs_eco1,period_ns,0.941
grasse_prs_eco1,power_mw,75.9523
grasse_prs_eco1,setup_slack_ns,0.055323
grasse_prs_eco1,synth_cells,47287
grasse_prs_eco1,timed_endpoints,54152
grasse_prs_eco1,wire_length_um,501361
grasse_prs_lp,bench_latency_cycles,1587
grasse_prs_lp,bench_symbol_cycles,1316
grasse_prs_lp,cell_area_um2,8166.16
grasse_prs_lp,core_area_um2,23720.5
grasse_prs_lp,die_area_um2,26539
grasse_prs_lp,excepted_endpoints,0
grasse_prs_lp,exceptions,2
grasse_prs_lp,hold_slack_ns,0.009504
grasse_prs_lp,period_ns,0.941
grasse_prs_lp,power_mw,63.9621
grasse_prs_lp,setup_slack_ns,0.060739
grasse_prs_lp,synth_cells,44691
grasse_prs_lp,timed_endpoints,54449
grasse_prs_lp,wire_length_um,493382
grasse_prs_lp_eco3,bench_latency_cycles,1587
grasse_prs_lp_eco3,bench_symbol_cycles,1316
grasse_prs_lp_eco3,cell_area_um2,8210.6
grasse_prs_lp_eco3,core_area_um2,23720.5
grasse_prs_lp_eco3,die_area_um2,26539
grasse_prs_lp_eco3,excepted_endpoints,0
grasse_prs_lp_eco3,exceptions,2
grasse_prs_lp_eco3,hold_slack_ns,0.008074
grasse_prs_lp_eco3,period_ns,0.941
grasse_prs_lp_eco3,power_mw,64.2373
grasse_prs_lp_eco3,setup_slack_ns,0.07766
grasse_prs_lp_eco3,synth_cells,46296
grasse_prs_lp_eco3,timed_endpoints,54515
grasse_prs_lp_eco3,wire_length_um,498940
grasse_prs_m64,bench_latency_cycles,1587
grasse_prs_m64,bench_symbol_cycles,1316
grasse_prs_m64,cell_area_um2,8176
grasse_prs_m64,core_area_um2,23720.5
grasse_prs_m64,die_area_um2,26539
grasse_prs_m64,excepted_endpoints,0
grasse_prs_m64,exceptions,4
grasse_prs_m64,hold_slack_ns,0.007919
grasse_prs_m64,period_ns,0.941
grasse_prs_m64,power_mw,68.5836
grasse_prs_m64,setup_slack_ns,0.056722
grasse_prs_m64,synth_cells,44693
grasse_prs_m64,timed_endpoints,43718
grasse_prs_m64,wire_length_um,497867
grasse_prs_m64_eco3,bench_latency_cycles,1587
grasse_prs_m64_eco3,bench_symbol_cycles,1316
grasse_prs_m64_eco3,cell_area_um2,8213.25
grasse_prs_m64_eco3,core_area_um2,23720.5
grasse_prs_m64_eco3,die_area_um2,26539
grasse_prs_m64_eco3,excepted_endpoints,0
grasse_prs_m64_eco3,exceptions,2
grasse_prs_m64_eco3,hold_slack_ns,0.009656
grasse_prs_m64_eco3,period_ns,0.941
grasse_prs_m64_eco3,power_mw,68.7469
grasse_prs_m64_eco3,setup_slack_ns,0.066892
grasse_prs_m64_eco3,synth_cells,45892
grasse_prs_m64_eco3,timed_endpoints,54561
grasse_prs_m64_eco3,wire_length_um,492994
