# gatesyn script: gatesyn tools/synth.tcl key value ... (keys as in tools/synth.mk)
foreach {key value} $argv {
  dict lappend setting $key $value
}
proc setting {key {default ""}} {
  global setting
  if {[dict exists $setting $key]} {
    return [lindex [dict get $setting $key] end]
  }
  return $default
}

# Libraries and technology
set_thread_count [setting threads 1]
foreach lib [dict get $setting lib] {
  read_liberty $lib
}
foreach lef [dict get $setting lef] {
  read_lef $lef
}
if {[dict exists $setting dont_use]} {
  set_dont_use [dict get $setting dont_use]
}

# Registers
# Registers keep their names and polarity, and equal or constant ones stay,
# so that equivalence and the sign-off netlist check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set sources {}
set list_file [setting files]
set list_channel [open $list_file]
foreach line [split [read $list_channel] "\n"] {
  set line [string trim [regsub {//.*$|#.*$} $line ""]]
  if {$line eq "" || [string match {[-+]*} $line]} {
    continue
  }
  if {[file exists $line]} {
    lappend sources $line
  } else {
    lappend sources [file join [file dirname $list_file] $line]
  }
}
close $list_channel
set parameters {}
foreach parameter [dict get $setting parameter] {
  lappend parameters -parameter $parameter
}
read_rtl -top [setting top] {*}$parameters {*}$sources

# Constraints
read_sdc -read_dir /opt/signoff [setting sdc]

# Build
set output [setting output]
set reports [file dirname $output]
synthesize -stages [file join $reports stages]

# Reports
report_results > [file join $reports results.txt]
report_cell_usage -flat > [file join $reports cells.txt]
report_design_area > [file join $reports area.txt]
report_estimate -path_count 4 > [file join $reports estimate.txt]
report_checks -path_count 20 -digits 3 > [file join $reports paths.txt]
report_check_types -digits 3 > [file join $reports electrical.txt]
write_register_record -flat [file join $reports registers.tsv]

# Counts
# Logic cells leave out buffers, tie cells and macros.
set counts [dict create cells 0 buffers 0 ties 0 macros 0 cell_area 0.0 macro_area 0.0]
foreach cell [get_cells *] {
  dict incr counts cells
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    continue
  }
  dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[regexp {conb|tie} [get_property $cell ref_name]]} {
    dict incr counts ties
  }
}
dict set counts logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties] - [dict get $counts macros]}]
dict set counts worst_slack_ns [worst_slack -max]
dict set counts total_negative_slack_ns [total_negative_slack -max]
set counts_file [open [file join $reports counts.txt] w]
dict for {name value} $counts {
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    set value [format %.3f $value]
  }
  puts $counts_file "$name $value"
}
close $counts_file

write_netlist $output
