name,figure,value
manakin_rsp,bench_ramp_cycles,460
manakin_rsp,bench_sequence_cycles,8325
manakin_rsp,cell_area_um2,503149
manakin_rsp,core_area_um2,6.66558e+06
manakin_rsp,die_area_um2,6.78141e+06
manakin_rsp,excepted_endpoints,3966
manakin_rsp,exceptions,18
manakin_rsp,hold_slack_ns,0.10059
manakin_rsp,max_delays_ns,97.5
manakin_rsp,period_ns,12.5
manakin_rsp,power_mw,111.051
manakin_rsp,setup_slack_ns,0.723158
manakin_rsp,synth_cells,30941
manakin_rsp,timed_endpoints,42323
manakin_rsp,wire_length_um,2.71918e+06
manakin_rsp_eco1,bench_ramp_cycles,460
manakin_rsp_eco1,bench_sequence_cycles,8325
manakin_rsp_eco1,cell_area_um2,507926
manakin_rsp_eco1,core_area_um2,6.66558e+06
manakin_rsp_eco1,die_area_um2,6.78141e+06
manakin_rsp_eco1,excepted_endpoints,4208
manakin_rsp_eco1,exceptions,18
manakin_rsp_eco1,hold_slack_ns,0.10059
manakin_rsp_eco1,max_delays_ns,97.5
manakin_rsp_eco1,period_ns,12.5
manakin_rsp_eco1,power_mw,111.302
manakin_rsp_eco1,setup_slack_ns,0.723158
manakin_rsp_eco1,synth_cells,31309
manakin_rsp_eco1,timed_endpoints,42813
manakin_rsp_eco1,wire_length_um,2.75651e+06
manakin_rsp_r12,bench_ramp_cycles,460
manakin_rsp_r12,bench_sequence_cycles,8325
manakin_rsp_r12,cell_area_um2,512574
manakin_rsp_r12,core_area_um2,6.66558e+06
manakin_rsp_r12,die_area_um2,6.78141e+06
manakin_rsp_r12,excepted_endpoints,4204
manakin_rsp_r12,exceptions,18
manakin_rsp_r12,hold_slack_ns,0.095813
manakin_rsp_r12,max_delays_ns,97.5
manakin_rsp_r12,period_ns,12.5
manakin_rsp_r12,power_mw,78.2013
manakin_rsp_r12,setup_slack_ns,1.08234
manakin_rsp_r12,synth_cells,31185
manakin_rsp_r12,timed_endpoints,42794
manakin_rsp_r12,wire_length_um,2.89967e+06
manakin_rsp_r13,bench_ramp_cycles,460
manakin_rsp_r13,bench_sequence_cycles,8325
manakin_rsp_r13,cell_area_um2,533708
manakin_rsp_r13,core_area_um2,6.66558e+06
manakin_rsp_r13,die_area_um2,6.78141e+06
manakin_rsp_r13,excepted_endpoints,4204
manakin_rsp_r13,exceptions,18
manakin_rsp_r13,hold_slack_ns,0.099619
manakin_rsp_r13,max_delays_ns,95
manakin_rsp_r13,period_ns,10
manakin_rsp_r13,power_mw,89.7305
manakin_rsp_r13,setup_slack_ns,0.185149
manakin_rsp_r13,synth_cells,33156
manakin_rsp_r13,timed_endpoints,42854
manakin_rsp_r13,wire_length_um,2.92759e+06
