run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit,note
synth_lanes2,synthesis,0.06,0.00,,,,2778784,27498,4dd2c9a-dirty,sky130hd ss_100C_1v60 LANES=2; slack by the synthesis estimate; cell area 311764 without macros; equivalent to the RTL
synth_lanes1,synthesis,0.002,0.00,,,,2741986,23318,4dd2c9a-dirty,sky130hd ss_100C_1v60 LANES=1; cell count only; cell area 274966 without macros
synth_ihp,synthesis,0.03,0.00,,,,1962634,38412,4dd2c9a-dirty,IHP slow_1p08V_125C LANES=2 reference; cell area 661166 without macros; equivalent to the RTL
layout_floorplan,floorplan,,,,,,2844240,,4dd2c9a-dirty,die 3159.74 x 2113.44 um derived from the cell area; 43.3% at floorplan and 45.0% placed; floorplan check passes and fails on a flipped bank
layout_trunk,floorplan,,,,,,,,4dd2c9a-dirty,27 clkinv_16 stages 1.1 mm apart; farthest of 11 taps 2.093 ns from clk at ss_100C_1v60 with 5% OCV against 2.2
layout_place_repair,place,-0.295,-0.476,0.444,,,,,4dd2c9a-dirty,netlist 869e6ede; ideal clocks; clk reset left to repair became a 52-buffer chain; recovery from test_mode -0.181 ns
layout_place,place,1.017,0.00,0.486,0.0985,,2952567,35882,4dd2c9a-dirty,ideal clocks; balanced trees on scan_en and the clk reset; 8 chains stitched; cells without taps; equal to the RTL with scan_en low
layout_place_b3d69eff,place,1.264,0.00,0.519,0.0988,,2946531,35270,42d4f18-dirty,netlist b3d69eff after an RTL change; same flow and outline; cells without taps; equal to the RTL with scan_en low
layout_cts_one_call,cts,,,,,,,,d5e3379-dirty,netlist b3d69eff; tap and gate nets in one tree call; gated branches 1.8 ns after free registers; latest sink 4.418 ns; not kept
layout_cts,cts,1.246,0.00,0.100,,,2966539,,d5e3379-dirty,netlist b3d69eff; gated trees then tap trees; 21 pad cells; ss insertion 4.273 skew 0.317 by placement estimate (insertion over 3.5); hold is ff with 0.1 margin
layout_route_adj_high,route,0.958,0.00,0.101,6284,0,,,d5e3379-dirty,netlist b3d69eff; adjustments 0.6/0.45/0.2/0.15; overflow column is gcell edges over the held-back capacity (all with free tracks); off-track warning; router clean
layout_route,route,0.958,0.00,0.101,1177,0,2969005,36919,d5e3379-dirty,netlist b3d69eff; adjustments 0.3/0.2/0.1/0.05; 0 antennas; extracted with platform rules; cells without taps and fill
signoff_layout_1,signoff,1.051,,-0.017,,0,,36919,d5e3379-dirty,netlist b3d69eff final.def; fail hold ff -0.017 ns (6 endpoints) slew 2 pins 1.023 ns port_buffers 33 ports; clocks routing antenna placement macros grid pass
layout_route_27900,route,0.834,0.00,0.115,858,0,,37507,d5e3379-dirty,new netlist 27900 cells; buffer_ports; hold margin 0.15; repair_design -slew_margin 30; extracted clk insertion 3.290 ns skew 1.404 ns (pads set on estimates overshoot)
signoff_layout_2,signoff,,,-0.035,,0,,37507,d5e3379-dirty,netlist 27900 final.def; fail hold ff -0.035 ns (90 endpoints) tt -0.008; slew 2 pins 1.144 ns behind a router antenna buffer; port_buffers pass; clocks routing antenna placement macros grid pass
reference_checks,synthesis,3.572,0.00,,,,,39763,cec8f05,IHP netlist 57688451 at slow_1p08V_125C in OpenSTA; ideal clocks and no wires; pclk +11.098; clk reset recovery -18.82 unbuffered and not judged; streams equal to sky130 6605946d and routed 1f0b9381; IHP bench 12 of 12 from X; reset check fails on scan_out[6:0]
clock_report_spef,clocks,,,,,,,,cc587ad-dirty,routed final.def of layout_route_27900; clock report had timed pins only (39465 unannotated drivers) and sign-off's SPEF dropped 386 nets named like their drivers (trunk taps scan_en reset trees); all nets annotated: clk 3.134 to 3.902 ns
layout_eco_1,eco,0.614,0.00,0.134,,0,,,cc587ad-dirty,router's timer at ss/tt/ff with kit max/nom/min rules; 392 nets renamed; tap pads redone with the tree stage's thresholds; 103 hold buffers; clk 3.284 to 3.906 ns skew 0.622 (overshoot on two taps)
signoff_eco_1,signoff,1.040,,0.095,,0,,,cc587ad-dirty,layout_eco_1 final.def; slack clocks routing antenna placement macros grid pass; fail slew 2 pins 1.144 ns at antbuf18168/A (router's timer reads 0.58 ns there)
layout_eco,eco,0.614,0.00,0.134,,0,440840,37629,cc587ad-dirty,pads at the front of each chain by measured gains; SRAM clock pins padded; repair_design -slew_margin 30; 27 pads 9 slew and 102 hold buffers; router 0 markers 0 antennas; clk 3.223 to 3.720 ns skew 0.497 insertion over 3.5; 45.19%; final.v equal to the RTL with scan_en low
signoff_eco,signoff,1.065,,0.111,,0,440840,37629,cc587ad-dirty,layout_eco final.def; slack electrical clocks placement routing antenna macros grid all pass; hold ss 0.458 tt 0.248 ff 0.111 in func and shift
layout_closing_clusters_left,cts,0.809,0.00,0.139,,0,,,18e3b50-dirty,and2_0 padded on its left only; gated trees with clusters of 40 sinks and 250 um; central_3 latest unpadded 3.986 ns by the round's timer on extracted wires; not kept
layout_closing_builder_clusters,eco,1.245,0.00,0.135,,0,,,18e3b50-dirty,conb_1 and and2_0 padded on both sides; builder's own gated clusters; placement moved central_3 latest unpadded to 4.122 ns (from 3.734); round's timer insertion 4.122 skew 0.387; not kept
layout_closing,eco,1.245,0.00,0.135,,0,446864,38595,18e3b50-dirty,conb_1 and and2_0 padded on both sides in every legalizing stage; chains end on reset flops; gated clusters of 40 sinks and 250 um; clk insertion 4.096 skew 0.427 (over 3.5; placement moved central_3 later); 45.28%; final.v equal to the RTL with scan_en low
signoff_closing,signoff,0.568,,0.133,,0,446864,38595,18e3b50-dirty,layout_closing final.def; slack electrical clocks placement routing antenna pass; clk mean 3.713 skew 0.402 at ss; hold ss 0.470 tt 0.244 ff 0.133; DRC and LVS not run
signoff,signoff,0.568,0.00,0.133,0,0,446864,38595,d99ab7a,whole sign-off SIGNOFF PASS; DRC 0 LVS clean; clk mean 3.713 skew 0.402 (registers); own clock report insertion 4.096 over 3.5; IR 0.052%; power 101.5 mW
review_read_capture,signoff,0.568,,-0.058,,,446864,38595,7985316,a56ea68 final layout timed with the SRAM views' rising-edge arc; bank 2 wrapper registers miss hold by 0.028 (ss) 0.066 (tt) 0.058 (ff)
clock_gates_same_netlist,eco,0.898,0.00,0.118,,,,,7259fb7,a56ea68 netlist; gates split among their registers and hung on the nearest tap; taps padded without overshoot; clk insertion 3.597 skew 0.516 (database read); not kept (netlist superseded)
clock_gates_builder_clusters,eco,1.076,0.00,0.117,,,,,7259fb7,netlist of 4746759; 396 gate copies; builder's tap clusters; clk insertion 3.826 skew 0.427; not kept
clock_gates,eco,1.239,0.00,0.111,,0,462647,38925,7259fb7,netlist of 4746759; gate copies and tap trees with clusters of 40 sinks and 250 um; clk insertion 3.543 skew 0.512 (over 3.5 by 0.043); 45.41%
signoff_review,signoff,1.495,0.00,0.114,0,0,462647,38925,6b38d8f,"whole sign-off SIGNOFF FAIL: 28 passed, rtl fails (23 registers of the pairing merge); DRC 0 LVS clean; clk mean 3.040 skew 0.485 (registers); own clock report insertion 3.543 over 3.5; IR 0.052%; power 103.8 mW"
function_final,function,,,,,,,,5def94f,bench coverage gatesim mutants after the queued-close check: 16/16 bench items; lines 99.1% branches 98.2%; mutants 28/30 and 19/20 (survivors 17 28 104); IHP RTL bench 12/12; IHP netlist bench 12/12 in 582 s
clock_leaves,eco,0.645,0.00,0.108,,,,,8a80940,netlist of 8a80940; trunk cut at branch points and front cells; own clkinv_8 leaves and gate copies of 8 with no tree; one-pass leaf padding; clk insertion 3.304 skew 0.587 (before: 3.798 0.388); 45.71%
streams_all_cases,function,,,,,,,,130031b,check-streams on final.v and the IHP netlist of the c98d216 build: 40 of 40 runs equal cycle for cycle (10 cases; seeds 7 8 9 at 40/70/5% ready and always ready); 7936 beats; 168 s at 8 simulations; checks-faults PASS in 76 s
handoff,handoff,1.240,,0.545,,,,,e263395,sky130 views of the c98d216 layout; models within 1.5 ps optimistic and 38.3 ps pessimistic of the block at three corners; both SDC read alone; LEF pins and size found in the GDS; IHP reference clk recovery +11.674 with the reset tree ideal
pair_bench,function,,,,,,,,79d5413,one-cycle pairing merge: make bench 12/12 at LANES=2; make bench-lanes1 11/12 (overflow passes; truncation ends on the bench watchdog at 700000 cycles as on 8a80940); signoff design and bench 16/16; lines 99.1% branches 98.2%; mutants 26/30 and 15/20 (survivors in pairing 24 92 105); sequence_cycles 8325 (LANES=1 14549)
pair_synth,synthesis,0.04,,,,,2804723,30303,79d5413,one-cycle pairing merge; sky130hd ss_100C_1v60 LANES=2; 8082 registers; decision path 8.773 ns with ideal clocks; IHP reference 41281 cells (39640 before); not proved equivalent
pair_rebase_bench,function,,,,,,,,42d7fae,"one-cycle merge on main 4db08c3 with the new testbench checks: make bench 12/12; make bench-lanes1 12/12 (truncation 725580 cycles); check-report-merge PASS; make model 23/23; check-dense-pairing PASS at LANES 2 and 1 (903 records, SEQUENCE_CYCLES 8384 and 14688)"
pair_drained_bench,function,,,,,,,,8d431d6,close queue carries each frame's measurements: make bench 12/12; make bench-lanes1 12/12; check-drained-perf PASS (frame 13 SEQUENCE_CYCLES 8384 RAMP_CYCLES 791; LANES=1 14688 1687); check-report-merge PASS; check-dense-pairing PASS at LANES 2 and 1; model 23/23; 52 of 56 reports unchanged (frames 8 11 12 13 of truncation now own counts)
pair_drained_synth,synthesis,0.07,,,,,2811645,30950,7fd3947,close queue carries each frame's measurements; sky130hd ss_100C_1v60 LANES=2; 8258 registers (+176); paths.txt worst -11.893 at the queue's unbuffered shift enable; IHP reference 42060 cells slack 0.29; not proved equivalent
pair_drained_function,function,,,,,,,,8d431d6,signoff lock design bench coverage mutants -j 4: design 14/14; bench 16/16; lines 99.07% branches 98.24%; mutants 26/30 and 18/20 (survivors 13 17 24 29 92 103); sequence_cycles 8325
pair_survivors,function,,,,,,,,c0a2ded,new cases pairing_folds and pairing_rows in the pairing run and marker faults in the drain frame of the truncation run: make bench 12/12; make bench-lanes1 12/12; model 23/23; signoff lock design bench coverage mutants -j 4: bench 16/16 in 29.9 s; lines 99.07% branches 98.24%; mutants 26/30 and 20/20 (92 and 103 now caught; 13 17 24 29 not visible in a functional run)
signoff_20bd47b,signoff,0.723,0.00,0.101,0,0,503030,43335,20bd47b,"whole sign-off on a clean checkout: SIGNOFF FAIL, 27 passed, antenna failed on one net (net2557 on met3 at rebuffer9313/A, side-area ratio 400.00 against 400); own checks passed but the stream comparison (dense case at 5% ready truncated as specified, fixed by its seeds in 3f339c3) and the tree stage clock report; clk 3.107 ns insertion 0.428 skew; power 111.05 mW; IR 0.052%"
signoff,signoff,0.723,0.00,0.101,0,0,503149,43335,3a34efb,whole sign-off on a clean checkout (make signoff RECORD=1): SIGNOFF PASS 28 checks; IHP runs pass; own checks pass on the final layout (clk 3.107 ns insertion 0.427 skew; streams 64 runs; IHP bench 12/12) but the target also failed the tree stage clock report (skew 0.868; left out of layout-clocks in d0b142f); power 111.05 mW; IR 0.052%; 45.57%
release_bars,signoff,0.723,0.00,0.101,0,0,503149,43335,3a34efb,signoff run --release on the build of run signoff: SIGNOFF PASS 29 checks (record against runs/signoff.csv included)
eco1_synth,synthesis,,,,,,2815383,31318,3476845,ECO 1 RTL patch on a copy of the sources: sky130hd 31318 cells (+368 against 30950); IHP reference 42323 cells; synthesis estimate only
eco1_clock_leaves,layout,0.497,0.00,0.101,0,0,,,9ae6869,first ECO layout: new flops hung on the nearest in-phase net with fewer than 16 (leaf) or 8 (gate copy) sinks and moved beside its sinks; 619 cells added 164 removed 0 moved; signoff of it failed clocks: clock-pin slew at tt 218.46 ps (limit 150) on u_cdc.hold[53] and 92 pins over (pclk leaves grown to 16 flops; CFAR gate copies 186 ps with flops legalized 100-160 um away); run stopped before drc
eco1,layout,0.497,0.00,0.101,0,0,507926,43761,cf1a05d,ECO layout with new flops on nets within 60 um that stay within the start layout's fullest net of their driver cell and 10 new leaf or gate copies for the rest; 582 cells added 164 removed 0 moved 0 resized; 3 repair rounds; own extraction worst new clock net 109 ps at tt; clk 3.256 ns insertion 0.575 skew (release 1.0 3.107/0.427)
signoff_releases,signoff,0.723,0.00,0.101,0,0,507926,43761,decf8bb,make signoff RECORD=1 on a clean checkout (release 1.0 part on cf1a05d): SIGNOFF PASS manakin_rsp 29 checks (figures equal release 1.0's record) and manakin_rsp_eco1 30 checks (frozen 7/7; goals 6/6: 582 added 0 moved); IHP runs pass; own checks pass on both layouts (scan 302 to 1183; streams 68 runs; IHP bench 12/12; release comparison 64 runs); power 111.30 mW; IR 0.052%; 45.64%
handoff_11,handoff,,,,,,,,5b8cc0c,"make handoff on the ECO 1 layout: model against block 444 port checks at each corner (optimistic at most 1.4 ps, pessimistic at most 26.5 ps); each SDC read alone at three corners; LEF 244 pins in the GDS; faults target sees each part fail; first run failed on unloaded inputs and the resets' hold side (check) and on the SDC's library name (views)"
survivors_equivalence,function,,,,,,,,05848ab,surviving mutants against the RTL at the ports with test_mode and scan_en at 0 and 900 s a job: 13 proved equal (308 s); 17 24 29 undecided (752 785 776 s); visible ID mutant differs (42 s)
release_bars_11,signoff,0.723,0.00,0.101,0,0,507926,43761,decf8bb,signoff run --release on the build of run signoff_releases: manakin_rsp_eco1 SIGNOFF PASS 31 checks and manakin_rsp SIGNOFF PASS 30 checks (record against runs/signoff.csv included in both)
reset_commit_sweep,function,,,,,,,,f29b79f,bench run reset_clk with rst_n alone swept from -12 to +24 clk cycles around a commit's frame start (widths 2 and 12; refused second commit): 10 rows equal on the 1.0 RTL and the patched 1.1 copy in the simulator and Verilator; loaded at offsets up to 1 and lost from 2; sign-off bench 16/16 in 37.8 s (1.0) and 46.2 s (1.1)
equiv_routed,function,,,,,,,,16feaf2,routed netlists against their RTL register by register with clock gate copies allowed and scan_en at 0: release 1.0 final.v equivalent in 47 s; release 1.1 final.v equivalent in 48 s; one gate changed fails (exit 2) with that gate named
survivors_long,function,,,,,,,,e5435ee,mutants 24 and 29 against the RTL with 7200 s and three threads: 24 undecided (search share used up at 4737 s); 29 undecided (no relation at 2714 s)
survivor29_sat,function,,,,,,,,e301c21,mutant 29 by two SAT proofs on the RTL: flag equal to the RTL's out of reset (induction of length 1); no register memory clock-gate or port input depends on agu_done while rst_sync_n is 0 (1209 shared inputs 2518 points); both parts fail on faulty inputs
signoff_e5435ee,signoff,0.723,0.00,0.101,0,0,507926,43761,e5435ee,make signoff RECORD=1 on a clean checkout with the rst_n sweep and the routed netlist proofs: SIGNOFF PASS manakin_rsp 29 checks and manakin_rsp_eco1 30 checks with figures equal to run signoff_releases (frozen: 582 added 0 moved); IHP runs pass; own checks pass on both layouts (streams 68 and 72 runs; IHP bench 12/12; release comparison 68 runs; both routed netlists equivalent)
signoff_ff73586,signoff,0.723,0.00,0.101,0,0,507926,43761,ff73586,make signoff on a clean checkout at release 1.2's lock: SIGNOFF PASS manakin_rsp 30 checks and manakin_rsp_eco1 31 checks with the record check against runs/signoff.csv; own checks pass on both layouts (streams 68 and 72 runs; release comparison 68 runs; both routed netlists equivalent)
r12_density06,layout,0.456,0.00,0.092,2324,,,,bfb5980,release 1.2 first layout at target density 0.6: sign-off --only slack electrical clocks passed slack and clocks and failed electrical (8 pins over 0.75 ns on four bank write-address nets routed round bank 1); clk 3.190/0.497 ns
r12_slew_rounds,layout,-0.659,-22.06,0.528,2324,,,,bfb5980,two repair and reroute rounds on the extracted wires after the post-route round: 6 pins still over the slew limit (up to 4.13 ns) and setup -0.659 ns by the layout's own timing; dropped
r12_routability,layout,0.181,0.00,0.528,2324,,,,bfb5980,routability-driven global placement at density 0.6 gave the same placement; dropped
r12_density05,layout,0.899,0.00,0.459,702,0,512574,43964,933235b,release 1.2 layout at target density 0.5: 0 pins over the slew limit; clk insertion 3.384 ns skew 0.514 ns (own clock report); layout's own timing
r12_figures,layout,1.897,,0.322,,,,,87c3225,make layout-figures on the release 1.2 layout (its own extraction): clock gate enables over 1441 gates setup +1.897 ns at ss and hold +0.322 ns at ff; SRAM read gates +2.983 to +4.309 ns at ss against their csb1 +3.805 to +5.089 ns; worst bank read +3.294 ns
handoff_12,handoff,,,,,,,,99ecd4f,make handoff on release 1.2: model against block 444 port checks at three corners; SDC read alone; LEF against GDS; LEF size and 244 pins equal release 1.1's; checks-handoff-faults PASS
signoff_r12,signoff,1.082,0.00,0.096,0,0,512574,43964,9abddd6,make signoff-r12 RECORD=1 on a clean checkout: SIGNOFF PASS manakin_rsp_r12 30 checks with frozen ports pins pin order and outline of release 1.1 and power 78.20 mW (goal 85); own checks pass (streams 72 runs against release 1.1's IHP reference; routed netlist equivalent register by register; clk 3.384/0.514 ns; wrapper bench 12 runs)
release_r12,signoff,1.082,0.00,0.096,0,0,512574,43964,9abddd6,signoff run manakin_rsp_r12 --release on the build of signoff_r12: SIGNOFF PASS 31 checks with the record against runs/signoff.csv
ci_74de0f8,ci,,,,,,,,74de0f8,.ci/run on a clean clone with an empty HOME: ci 9 passed 0 failed in 1309 s (the machine also ran the release bars)
synth_r13,synthesis,0.11,,,,,2822480,33165,2027093,sky130hd at clk 10 ns (release 1.2's sources): slack by the synthesis estimate; 31185 cells at 12.5 ns
r13_first,layout,0.039,0.00,0.113,,,,,2027093,release 1.3 first layout with release 1.2's settings: clk insertion 3.536 ns over the 3.5 ns limit (latest u_output.count behind a gate on a leaf of 16) and skew 0.473 ns; layout's own timing at ss and ff
r13_try1,signoff,0.140,0.00,0.105,,,,,2027093,signoff --only slack electrical on r13_first: slack PASS (setup +0.140 ns ss; hold +0.105 ns ff); electrical FAIL on one hold buffer 836 um from bank 3's rd_data[0] register (3.03 ns slew at ss); the second hold pass now repairs slew and load once more
r13_exp1,layout,0.020,0.00,0.114,,,,,2027093,gate copies on leaves of at most 8: clk 3.433/0.521 ns
r13_exp2,layout,-0.003,-0.003,0.061,,,,,2027093,leaves of 8 and tap inverters of at most 8 leaves: clk 3.352/0.577 ns (registers left up to 0.58 ns early); dropped
r13_exp3,layout,0.006,0.00,0.111,,,,,2027093,leaves of 8 and pads placed to the nearest step: clk 3.853/0.917 ns (overshoot); dropped
r13_exp4,layout,-0.496,-60.509,0.113,,,,,2027093,leaves of 4 and pads to the nearest step: clk 3.835/0.727 ns; dropped
r13_exp5,layout,0.021,0.00,0.107,,,,,2027093,leaves of 8 and SRAM leaves padded like the registers: clk 3.433/0.498 ns; taken as release 1.3 (final DEF md5 ea0ece9b in two folders)
r13_full1,signoff,0.185,0.00,0.100,0,0,533708,47149,0da36e6,signoff run manakin_rsp_r13 on the working tree: 26 checks pass with DRC and LVS clean; bench coverage mutants gatesim fail on the locked bench's reset_clk and registers runs (clk to pclk edges for a 2:1 ratio); record has no row; power 89.73 mW
r13_bench_ratio,function,,,,,,,,bdc65c1,make r13-check-bench-ratio: the two runs with tests/bench_ratio.patch pass on the RTL at 10 and 12.5 ns and on the routed netlist at 10 ns; check-bench-ratio-faults fails the locked bench and two faulty register files
r13_figures,layout,0.022,,0.246,,,,,0da36e6,make r13-layout-figures: worst class delay_window +0.022 ns at ss; all 1471 gate enables setup +0.118 ns ss and hold +0.246 ns ff; read gates +1.575 to +2.446 ns; worst half-cycle read +1.713 ns; clock-pin slew 132.6 ps at tt
handoff_13,handoff,,,,,,,,bdc65c1,make handoff on release 1.3: model against block 444 port checks at three corners; SDCs read alone; LEF against GDS; LEF size and 244 pins equal release 1.2's; clk at 10 ns in the hand-off SDC; checks-handoff-faults PASS
rebuild_r13,layout,,,,,,,,375072c,releases 1.0 1.1 1.2 rebuilt with the clk period from the run and release 1.3's script changes: final DEF md5 320242db 9618ec92 ca25adb7 as before
ci_bdc65c1,ci,,,,,,,,bdc65c1,.ci/run on a clean clone with an empty HOME: ci 10 passed 0 failed in 618 s with three steps at a time (the machine also ran a sign-off)
signoff_02b9e3b,signoff,0.185,0.00,0.100,0,0,533708,47149,02b9e3b,make signoff RECORD=1 on one clean checkout (11:46 to 14:21 UTC): SIGNOFF PASS manakin_rsp 29 / manakin_rsp_eco1 30 / manakin_rsp_r12 30 checks; manakin_rsp_r13 OPEN 26 passed with bench coverage mutants gatesim open on the locked bench's reset_clk and registers runs; IHP levels pass their runs; every own check passes on all four layouts; figures are release 1.3's
ci_ebaf68b,ci,,,,,,,,ebaf68b,.ci/run on a clean clone with an empty HOME: ci 10 passed 0 failed in 970 s with three steps at a time (the machine also ran release 1.3's release-bar sign-off)
handoff_02b9e3b,handoff,,,,,,,,02b9e3b,make handoff on the build of run signoff_02b9e3b (release 1.3): 444 port checks at each corner (model optimistic by 1.5 ps at most); SDCs read alone at three corners; LEF 244 pins and size equal release 1.2's; clk at 10 ns; 7 min
release_r13,signoff,0.185,0.00,0.100,0,0,533708,47149,02b9e3b,signoff run manakin_rsp_r13 --release on the build of signoff_02b9e3b: SIGNOFF FAIL 27 passed (record included; DRC and LVS clean); bench gatesim fail and coverage mutants error on the locked bench's reset_clk and registers runs at 10 ns
bench_ratio_same,function,,,,,,,,812f3ae,reset_clk and registers-then-floors at 12.5 ns on release 1.3's RTL with the ECO 1 bench and with release 1.3's bench (tests/bench_ratio.patch): the simulator's logs equal line for line (28 and 42 lines); BENCH PASS with both
signoff_812f3ae,signoff,0.185,0.00,0.100,0,0,533708,47149,812f3ae,make signoff RECORD=1 on one clean checkout (16:04 to 18:59 UTC): SIGNOFF PASS manakin_rsp 29 / manakin_rsp_eco1 30 / manakin_rsp_r12 30 / manakin_rsp_r13 30 checks; release 1.3 with its own bench: bench 12/12 runs; gatesim 24/24; coverage 99.08/98.26 %; mutants 26/30 and 20/20 (survivors 13 17 24 29) at 10 ns; IHP levels pass their runs; every own check passes on all four layouts; final DEFs 320242db 9618ec92 ca25adb7 ea0ece9b as before; runs/signoff.csv unchanged
ci_b1a4b7a,ci,,,,,,,,b1a4b7a,.ci/run on a clean clone with an empty HOME: ci 10 passed 0 failed in 1906 s with three steps at a time (the machine also ran the whole sign-off signoff_812f3ae)
r13_margins,layout,,,,,,,,b1a4b7a,make layout-figures on release 1.3's layout of run signoff_812f3ae at 10 ns: every figure as before; margins at ss (slack over data delay) delay_window 0.26% cfar_window 0.50% lane_coef 1.54% gate enables 1.55% pair_merge 1.98% and 2.6% or more for the rest; worst gate enable at ss u_output.g_entry[7] entry gate from u_cfar.det_range[1] (+0.118 ns); at tt and ff the beat gate from m_axis_tready
handoff_inputs_812f3ae,handoff,,,,,,,,812f3ae,release 1.3's hand-off inputs of run signoff_812f3ae against run signoff_02b9e3b: final.odb and final.v byte-identical; final.gds equal with its BGNLIB and BGNSTR dates zeroed (558 records); no constraint flow or hand-off script changed since 02b9e3b; make handoff not rerun
release_r13_812f3ae,signoff,0.185,0.00,0.100,0,0,533708,47149,812f3ae,signoff run manakin_rsp_r13 --release on the build of signoff_812f3ae (19:03 to 19:56 UTC): SIGNOFF PASS 31 checks (bench 16/16 coverage 3/3 mutants 2/2 gatesim 24/24 DRC LVS record included); nothing open
cycle_budget_5fcbdc8,function,,,,,,,,5fcbdc8,"cycle budget at the ports: release 1.3 sources and bench at 10 ns, +test=workload and +test=truncation at LANES 2 and 1, all pass; same figures from make bench and make bench-lanes1 with BENCH_RUNS=""+test=workload +test=truncation"" (release 1.0 at 12.5 ns); radar rate SEQUENCE_CYCLES 8325 / 14549 and RAMP_CYCLES 460 / 908; back to back coarse 8384 / 14688, quiet fine 6976 / 11968, RAMP_CYCLES 791 / 1687 (LANES 2 / 1)"
