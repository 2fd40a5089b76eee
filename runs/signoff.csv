name,figure,value
manakin_rsp,bench_ramp_cycles,460
manakin_rsp,bench_sequence_cycles,8325
manakin_rsp,cell_area_um2,462647
manakin_rsp,core_area_um2,6.59645e+06
manakin_rsp,die_area_um2,6.71168e+06
manakin_rsp,excepted_endpoints,3558
manakin_rsp,exceptions,18
manakin_rsp,hold_slack_ns,0.113548
manakin_rsp,max_delays_ns,97.5
manakin_rsp,period_ns,12.5
manakin_rsp,power_mw,103.826
manakin_rsp,setup_slack_ns,1.49519
manakin_rsp,synth_cells,28523
manakin_rsp,timed_endpoints,38139
manakin_rsp,wire_length_um,2.60829e+06
