# Setup slack of the IHP netlist by clock, at slow_1p08V_125C, ideal clocks

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set netlist $::env(IHP_NETLIST)
set sdc $::env(IHP_SDC)
set report_file $::env(IHP_TIMING_REPORT)

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $netlist
link_design manakin_rsp
read_sdc $sdc

# Worst setup path of each clock. Recovery is reported beside it but not
# judged, because synthesis leaves the reset nets unbuffered for layout to
# build their trees, and the IHP netlist is never placed.
file delete $report_file
set failed {}
set figures {}
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set path [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
  if {$path eq ""} {
    lappend failed "$clock has no timed path"
    continue
  }
  set slack [get_property $path slack]
  set figure [format "%s %+.3f ns" $clock $slack]
  if {$slack < 0} {
    lappend failed $figure
  }
  set recovery [find_timing_paths -path_delay max -path_group asynchronous -to [get_clocks $clock] -group_path_count 1]
  if {$recovery ne ""} {
    append figure [format " (recovery %+.3f ns)" [get_property $recovery slack]]
  }
  lappend figures $figure
  report_checks -path_delay max -path_group $clock -digits 3 -fields {cap slew fanout} >> $report_file
  report_checks -path_delay max -path_group asynchronous -to [get_clocks $clock] -digits 3 -fields {cap slew fanout} >> $report_file
}
report_checks -path_delay max -group_path_count 5 -format end >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

if {[llength $failed]} {
  puts "ihp timing: FAIL, setup [join $failed {, }] at slow_1p08V_125C, ideal clocks"
  exit 1
}
puts "ihp timing: PASS, worst setup slack [join $figures {, }] at slow_1p08V_125C, ideal clocks"
exit 0
