# Setup, hold, recovery and removal of the IHP netlist by clock, at slow_1p08V_125C, ideal clocks

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set netlist $::env(IHP_NETLIST)
set sdc $::env(IHP_SDC)
set prelayout_sdc $::env(IHP_PRELAYOUT_SDC)
set report_file $::env(IHP_TIMING_REPORT)

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $netlist
link_design manakin_rsp
read_sdc $sdc

# The constraints as read, with the sign-off helper's results written out,
# for the hand-off
if {[info exists ::env(IHP_WRITTEN_SDC)]} {
  write_sdc -no_timestamp $::env(IHP_WRITTEN_SDC)
}

# Ideal networks
# OpenSTA reads set_ideal_network and drops it, so we apply it here: the
# driver of each named pin and its net take no delay, and every load sees an
# ideal edge, as the sinks of the ideal clocks do.
set ideal_pins {}
proc set_ideal_network {args} {
  lappend ::ideal_pins {*}[get_pins [lindex $args end]]
}
read_sdc $prelayout_sdc
foreach pin $ideal_pins {
  set driver_inputs [get_pins -of_objects [$pin instance] -filter "direction == input"]
  set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  set_assigned_delay -cell -from $driver_inputs -to $pin 0.0
  set_assigned_delay -net -from $pin -to $loads 0.0
  set_assigned_transition 0.0 [concat $pin $loads]
  puts "ideal network: [get_full_name $pin], [llength $loads] loads"
}

# Endpoints
# Hold is judged at the registers only. The SRAM inputs ask for up to 0.98 ns
# of hold at this corner, which only the delay cells of layout's hold repair
# can give, so their hold is reported beside the others and not judged.
set register_pins {}
set macro_pins {}
foreach pin [all_registers -data_pins] {
  if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
    lappend macro_pins $pin
  } else {
    lappend register_pins $pin
  }
}

# Worst slack of each check and clock, or nothing without a path. The slack
# is read before the report, which frees the paths that were found.
proc worst_slack_of {check clock} {
  switch $check {
    setup {set options [list -path_delay max -path_group $clock]}
    hold {set options [list -path_delay min -path_group $clock -to $::register_pins]}
    sram_hold {set options [list -path_delay min -path_group $clock -to $::macro_pins]}
    recovery {set options [list -path_delay max -path_group asynchronous -to [get_clocks $clock]]}
    removal {set options [list -path_delay min -path_group asynchronous -to [get_clocks $clock]]}
  }
  set path [find_timing_paths {*}$options -group_path_count 1]
  if {$path eq ""} {
    return ""
  }
  set slack [get_property $path slack]
  report_checks {*}$options -digits 3 -fields {cap slew fanout} >> $::report_file
  return $slack
}

file delete $report_file
set failed {}
set figures {}
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set clock_figures {}
  foreach check {setup hold recovery removal sram_hold} {
    set slack [worst_slack_of $check $clock]
    if {$slack eq ""} {
      if {$check in {setup hold}} {
        lappend failed "$clock has no timed $check path"
      }
      continue
    }
    set figure [format "%s %+.3f" [string map {_ { }} $check] $slack]
    if {$slack < 0 && $check ne "sram_hold"} {
      lappend failed "$clock $figure ns"
    }
    lappend clock_figures $figure
  }
  lappend figures "$clock [join $clock_figures {, }] ns"
}
report_checks -path_delay max -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -group_path_count 5 -format end >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

if {[llength $failed]} {
  puts "ihp timing: FAIL, [join $failed {; }] at slow_1p08V_125C, ideal clocks"
  exit 1
}
puts "ihp timing: PASS, worst slack [join $figures {; }] at slow_1p08V_125C, ideal clocks (sram hold not judged)"
exit 0
