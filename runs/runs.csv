run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit,note
synth_lanes2,synthesis,0.06,0.00,,,,2778784,27498,4dd2c9a-dirty,sky130hd ss_100C_1v60 LANES=2; slack by the synthesis estimate; cell area 311764 without macros; equivalent to the RTL
synth_lanes1,synthesis,0.002,0.00,,,,2741986,23318,4dd2c9a-dirty,sky130hd ss_100C_1v60 LANES=1; cell count only; cell area 274966 without macros
synth_ihp,synthesis,0.03,0.00,,,,1962634,38412,4dd2c9a-dirty,IHP slow_1p08V_125C LANES=2 reference; cell area 661166 without macros; equivalent to the RTL
layout_floorplan,floorplan,,,,,,2844240,,4dd2c9a-dirty,die 3159.74 x 2113.44 um derived from the cell area; 43.3% at floorplan and 45.0% placed; floorplan check passes and fails on a flipped bank
layout_trunk,floorplan,,,,,,,,4dd2c9a-dirty,27 clkinv_16 stages 1.1 mm apart; farthest of 11 taps 2.093 ns from clk at ss_100C_1v60 with 5% OCV against 2.2
layout_place_repair,place,-0.295,-0.476,0.444,,,,,4dd2c9a-dirty,netlist 869e6ede; ideal clocks; clk reset left to repair became a 52-buffer chain; recovery from test_mode -0.181 ns
layout_place,place,1.017,0.00,0.486,0.0985,,2952567,35882,4dd2c9a-dirty,ideal clocks; balanced trees on scan_en and the clk reset; 8 chains stitched; cells without taps; equal to the RTL with scan_en low
layout_place_b3d69eff,place,1.264,0.00,0.519,0.0988,,2946531,35270,42d4f18-dirty,netlist b3d69eff after an RTL change; same flow and outline; cells without taps; equal to the RTL with scan_en low
