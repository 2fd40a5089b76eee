name,figure,value
manakin_rsp,bench_ramp_cycles,460
manakin_rsp,bench_sequence_cycles,8325
manakin_rsp,cell_area_um2,446864
manakin_rsp,core_area_um2,6.58019e+06
manakin_rsp,die_area_um2,6.69528e+06
manakin_rsp,excepted_endpoints,3338
manakin_rsp,exceptions,18
manakin_rsp,hold_slack_ns,0.133434
manakin_rsp,max_delays_ns,97.5
manakin_rsp,period_ns,12.5
manakin_rsp,power_mw,101.501
manakin_rsp,setup_slack_ns,0.567959
manakin_rsp,synth_cells,27891
manakin_rsp,timed_endpoints,36360
manakin_rsp,wire_length_um,2.54064e+06
