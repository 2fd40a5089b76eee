# Routing: global route, repair, antennas, detailed route, fill

set flow_dir [file dirname [info script]]
set timing_corners {slow fast}
source $flow_dir/setup.tcl
load_stage 3_cts
source $flow_dir/layers.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1

proc timing_report {file} {
  set report [open $file w]
  foreach corner $::timing_corners {
    puts $report "$corner setup wns [format %.3f [sta::worst_slack -max -corner $corner]] ns"
    puts $report "$corner setup tns [format %.3f [sta::total_negative_slack -max -corner $corner]] ns"
    puts $report "$corner hold wns [format %.3f [sta::worst_slack -min -corner $corner]] ns"
  }
  close $report
  puts [exec cat $file]
}

# Global route
# Capacity is held back most on met1, where the pins and rails are, and on
# met2, which carries the pin escapes. With 0.6, 0.45, 0.2 and 0.15 the
# central channel ran out of met3 and met4 tracks near the lane registers
# and wires left the tracks, which these values avoid. The route must end
# without overflow.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.05
global_route -congestion_report_file $layout_dir/reports/4_route_congestion.rpt
estimate_parasitics -global_routing
timing_report $layout_dir/reports/4_groute_timing.rpt

# Repair on global routes
# The slew margin covers the step from global routes to extracted wires, on
# which a repair buffer's long output net read 1.02 ns against 0.75.
global_route -start_incremental
repair_design -slew_margin 30
repair_timing -setup
repair_timing -hold -hold_margin 0.15
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
timing_report $layout_dir/reports/4_groute_repaired_timing.rpt

# Antennas
# The SRAM LEF copies give every input pin a gate area, so nets into the
# banks are repaired too. The margin keeps the detailed route's own detours
# within the rule.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement

# Detailed route
detailed_route -output_drc $layout_dir/reports/4_route_drc.rpt \
  -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set antennas [check_antennas -report_file $layout_dir/reports/4_route_antennas.rpt]
puts "route: $antennas antenna violations"
save_stage 4_route

# Fill
# Plain fill cells only, since decap cells placed after routing can meet
# the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement
save_stage final
write_verilog $layout_dir/final.v

# Timing on extracted wires
# The databases above are written first, because extraction drops the
# router's patches.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
timing_report $layout_dir/reports/5_final_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $layout_dir/reports/5_final_checks.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $layout_dir/reports/5_final_checks.rpt
