# Port slacks, read margins and layout-added clock cells of a routed layout at one corner, in OpenSTA

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
  return $path
}

set layout_dir $::env(LAYOUT_DIR)
set corner $::env(FIGURES_CORNER)
set corner_rc {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
if {![dict exists $corner_rc $corner]} {
  fail "unknown corner $corner"
}

# Inputs
# The layout's own extraction of this corner, such as 5_final_slow.spef or
# eco1_final_slow.spef, unless FIGURES_SPEF names another.
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_libs [lsort [glob -nocomplain $layout_dir/views/*.lib]]
if {[llength $sram_libs] != 2} {
  fail "expected the two SRAM view copies in $layout_dir/views, found [llength $sram_libs]"
}
set netlist $layout_dir/final.v
if {[info exists ::env(FIGURES_SPEF)]} {
  set spef_file $::env(FIGURES_SPEF)
} else {
  set spef_files [glob -nocomplain $layout_dir/*final_[dict get $corner_rc $corner].spef]
  if {[llength $spef_files] != 1} {
    fail "expected one final [dict get $corner_rc $corner] SPEF in $layout_dir, found [llength $spef_files]"
  }
  set spef_file [lindex $spef_files 0]
}
set sdc_file $::env(FIGURES_SDC)
foreach path [list $cell_lib {*}$sram_libs $netlist $spef_file $sdc_file] {
  need_file $path
}

# Design
read_liberty $cell_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design manakin_rsp
read_spef $spef_file
sta::with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "the parasitic annotation report could not be read"
}
puts "layout: $layout_dir, $corner, [file tail $spef_file], $unannotated drivers without parasitics"

# Constraints
# The SDC takes its reference pins from the propagated clocks only once the
# tree is marked as built.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach clock {clk pclk} {
  set reference [lindex [at_mean_arrival $clock] end]
  if {$reference eq "" || [llength [at_mean_arrival $clock]] != 4} {
    fail "no reference pin for $clock"
  }
  puts [format "reference %-4s %s, mean %.3f ns" $clock [get_full_name $reference] [mean_clock_arrival $clock]]
}

proc worst_port_path {port delay} {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
  }
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Setup of the port groups at ss
set port_groups {
  s_axis_inputs {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast}
  s_axis_tready {s_axis_tready}
  m_axis_outputs {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}
  m_axis_tready {m_axis_tready}
  apb_inputs {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}
  apb_outputs {apb_prdata[*] apb_pready apb_pslverr irq}
}
if {$corner eq "ss_100C_1v60"} {
  foreach {group patterns} $port_groups {
    set least ""
    foreach port [get_ports $patterns] {
      set path [worst_port_path $port max]
      if {$path ne "" && ($least eq "" || [get_property $path slack] < [lindex $least 0])} {
        set least [list [get_property $path slack] [get_full_name $port]]
      }
    }
    if {$least eq ""} {
      fail "no setup path at the ports of $group"
    }
    puts [format "setup %-15s %+.3f ns at %s" $group {*}$least]
  }
}

# Worst setup by path class at ss, in the order of the release 1.3 plan's
# table and then the classes that its review added
set path_classes {
  power_sum      {cells u_cube.rd_data*}                 {u_cfar.new_power*}
  cfar_window    {cells u_cfar.new_power*}               {u_cfar.window_*}
  cfar_ranked    {cells u_cfar.ranked*}                  {u_cfar.*}
  output_tready  {ports m_axis_tready}                   {u_output.*}
  delay_window   {cells u_agu.delay_window*}             {g_lane*}
  lane_coef      {cells *lane_coef_re*}                  {g_lane*}
  lane_to_lane   {cells g_lane*}                         {g_lane*}
  input_window   {cells u_input.u_window_rom.value*}     {u_input.product*}
  pair_merge     {cells u_cfar.det_range*}               {u_pair.held_doppler*}
  pair_run       {cells u_cfar.out_cell*}                {u_pair.g_run*}
}
# Delay from the launching register's clock pin to the end, clock-to-Q
# included
proc data_path_delay {path} {
  set points [get_property $path points]
  if {[llength $points] < 2} {
    fail "a path class's worst path has [llength $points] points"
  }
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}
set class_margins {}
if {$corner eq "ss_100C_1v60"} {
  foreach {name from to} $path_classes {
    lassign $from kind pattern
    set starts [expr {$kind eq "ports" ? [get_ports -quiet $pattern] : [get_cells -quiet $pattern]}]
    set ends [get_cells -quiet $to]
    if {[llength $starts] == 0 || [llength $ends] == 0} {
      fail "path class $name matches no start or no end"
    }
    set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
      fail "path class $name has no timed path"
    }
    set path [lindex $paths 0]
    puts [format "class %-14s %+.3f ns, %s to %s" $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    lappend class_margins [list $name [get_property $path slack] [data_path_delay $path]]
  }
}

# Least hold over every port with a path
set least ""
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_name $port] in {clk pclk}} {
    continue
  }
  set path [worst_port_path $port min]
  if {$path ne "" && ($least eq "" || [get_property $path slack] < [lindex $least 0])} {
    set least [list [get_property $path slack] [get_full_name $port] [get_full_name [get_property $path endpoint]]]
  }
}
if {$least eq ""} {
  fail "no hold path at any port"
}
puts [format "hold  least port      %+.3f ns at %s, to %s" {*}$least]

# Read capture of each SRAM macro, dout1 to its wrapper register
set macros [get_cells -filter "ref_name =~ sky130_sram_*" *]
if {[llength $macros] != 9} {
  fail "expected 9 SRAM macros, found [llength $macros]"
}
set reads {}
foreach macro $macros {
  set dout [get_pins -of_objects $macro -filter "lib_pin_name =~ dout1*"]
  set path [find_timing_paths -through $dout -path_delay max -group_path_count 1]
  if {$path eq ""} {
    fail "no read path from [get_full_name $macro]"
  }
  lappend reads [list [get_property $path slack] [get_full_name $macro] [get_full_name [get_property $path endpoint]]]
}
set reads [lsort -real -index 0 $reads]
lassign [lindex $reads 0] worst_slack worst_macro worst_endpoint
puts [format "read  worst           %+.3f ns, %s to %s" $worst_slack $worst_macro $worst_endpoint]
set others [lrange $reads 1 end]
puts [format "read  other macros    %+.3f to %+.3f ns" [lindex $others 0 0] [lindex $others end 0]]

# Steps of the worst read path at ss, from its report
# The report's body runs in another scope, so the command goes in as a list.
if {$corner eq "ss_100C_1v60"} {
  set dout [get_pins -of_objects [get_cells $worst_macro] -filter "lib_pin_name =~ dout1*"]
  sta::with_output_to_variable report [list report_checks -through $dout -path_delay max -group_path_count 1 \
    -format full_clock_expanded -digits 3]
  puts $report
  set patterns {
    half_period {^ *([-0-9.]+) +[-0-9.]+ +clock clk \(fall edge\)$}
    capture_edge {^ *([-0-9.]+) +[-0-9.]+ +clock clk \(rise edge\)$}
    launch_time {^ *[-0-9.]+ +([-0-9.]+) [v^] \S+/clk1 \(}
    access {^ *([-0-9.]+) +[-0-9.]+ [v^] \S+/dout1\[}
    dout_time {^ *[-0-9.]+ +([-0-9.]+) [v^] \S+/dout1\[}
    arrival {^ *([-0-9.]+) +data arrival time$}
    capture_time {^ *[-0-9.]+ +([-0-9.]+) [v^] \S+ \(\S+\)\n *[-0-9.]+ +[-0-9.]+ +clock uncertainty}
    uncertainty {^ *([-0-9.]+) +[-0-9.]+ +clock uncertainty$}
    setup {^ *([-0-9.]+) +[-0-9.]+ +library setup time$}
    slack {^ *([-0-9.]+) +slack }
  }
  set steps [dict create]
  foreach {step pattern} $patterns {
    if {![regexp -lineanchor $pattern $report -> value]} {
      fail "read path report has no $step"
    }
    dict set steps $step $value
  }
  # The common path credit is left out of the report where it is zero
  set common 0.0
  regexp -lineanchor {^ *([-0-9.]+) +[-0-9.]+ +clock reconvergence pessimism$} $report -> common
  dict with steps {
    set launch_clock [expr {$launch_time - $half_period}]
    set capture_clock [expr {$capture_time - $capture_edge}]
    set clock_gain [expr {$capture_clock + $common - $launch_clock}]
    set wire [expr {$arrival - $dout_time}]
    set total [expr {$capture_edge - $half_period + $clock_gain + $uncertainty + $setup - $wire - $access}]
    puts [format "read  half period     %+.3f" [expr {$capture_edge - $half_period}]]
    puts [format "read  clocks          %+.3f (clk1 %.3f late, register %.3f early, common path %.3f)" \
      $clock_gain $launch_clock $capture_clock $common]
    puts [format "read  uncertainty     %+.3f" $uncertainty]
    puts [format "read  setup           %+.3f" $setup]
    puts [format "read  dout1 to D      %+.3f" [expr {-$wire}]]
    puts [format "read  access          %+.3f" [expr {-$access}]]
    puts [format "read  slack           %+.3f (steps add to %+.3f)" $slack $total]
    if {abs($total - $slack) > 0.003} {
      fail "read path steps add to $total ns, not the slack $slack ns"
    }
  }
}

# Trunk, taps and read clocks of clk at ss
# A pin's arrival from the rising edge of clk is the earlier of its rise and
# fall, because the falling edge comes half a period later.
proc rising_arrival {pin} {
  expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

proc net_load {net} {
  sta::with_output_to_variable report [list report_net -digits 3 [get_full_name $net]]
  if {![regexp {Total capacitance: *([0-9.]+)} $report -> load]} {
    fail "no load reported on [get_full_name $net]"
  }
  return $load
}

# Sinks below a tap front, through its inverters, pads and leaves: gates,
# registers and macro clock pins
proc tap_sinks {front} {
  set count 0
  set outputs [get_pins -of_objects $front -filter "direction == output"]
  while {[llength $outputs]} {
    set next {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $outputs] -filter "direction == input"] {
      set cell [$load instance]
      if {[regexp {^sky130_fd_sc_hd__(clkinv|clkbuf|clkdlybuf4s[0-9]+|inv|buf)_} [get_property $cell ref_name]]} {
        lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
      } else {
        incr count
      }
    }
    set outputs $next
  }
  return $count
}

if {$corner eq "ss_100C_1v60"} {
  set stages [lsort -dictionary [lmap cell [get_cells -regexp {clk_trunk_[0-9]+}] {get_full_name $cell}]]
  if {[llength $stages] == 0} {
    fail "no clock trunk stages"
  }
  foreach stage $stages {
    set output [get_pins -of_objects [get_cells $stage] -filter "direction == output"]
    puts [format "trunk %-16s load %.3f pF, late %.3f ns" $stage [net_load [get_nets -of_objects $output]] \
      [rising_arrival $output]]
  }
  foreach front [lsort -dictionary [lmap cell [get_cells -regexp {clk_tap_.*_a}] {get_full_name $cell}]] {
    set tap [string range $front 8 end-2]
    set arrivals {}
    foreach inverter [get_cells -regexp "clk_tap_${tap}(_\[0-9\]+)?"] {
      lappend arrivals [rising_arrival [get_pins -of_objects $inverter -filter "direction == output"]]
    }
    set front_output [get_pins -of_objects [get_cells $front] -filter "direction == output"]
    puts [format "tap   %-16s %3d sinks, front slew %.3f ns, tap nets %.3f to %.3f ns" $tap \
      [tap_sinks [get_cells $front]] [get_property $front_output slew_max] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  set half_period [expr {[get_property [get_clocks clk] period] / 2}]
  foreach macro $macros {
    set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name == clk1"]
    set falling [expr {max([get_property $clock_pin arrival_max_rise], [get_property $clock_pin arrival_max_fall]) - $half_period}]
    puts [format "clk1  %-36s falling edge %.3f ns late" [get_full_name $macro] $falling]
  }
}

# Clock cells added by the layout
# They depend on the netlist only, so the slow session counts them.
if {$corner eq "ss_100C_1v60"} {
  set kinds {
    gate_copies {sky130_fd_sc_hd__sdlclkp_* {.*\.u_cell_[0-9]+}}
    trunk {* {clk_trunk_[0-9]+}}
    tap_fronts {* {clk_tap_.*_a}}
    tap_inverters {* {clk_tap_.*[0-9]}}
    leaves {* {clk_leaf_.*}}
    tree_pads {* {clk_pad_[0-9]+}}
    routed_pads {* {clk_pad_eco_[0-9]+}}
    pclk_tree {* {.*_pclk}}
    eco_gate_copies {sky130_fd_sc_hd__sdlclkp_* {eco[0-9]+_clock_[0-9]+}}
    eco_inverters {sky130_fd_sc_hd__clkinv_* {eco[0-9]+_clock_[0-9]+}}
    eco_buffers {sky130_fd_sc_hd__clkbuf_* {eco[0-9]+_clock_[0-9]+}}
  }
  foreach {kind rule} $kinds {
    lassign $rule master pattern
    set masters [dict create]
    foreach cell [get_cells -quiet -regexp $pattern] {
      set name [get_property $cell ref_name]
      if {[string match $master $name]} {
        dict incr masters [string map {sky130_fd_sc_hd__ {}} $name]
      }
    }
    set count [tcl::mathop::+ 0 {*}[dict values $masters]]
    puts [format "cells %-15s %5d  %s" $kind $count [join [lmap {name number} $masters {format "%s %d" $name $number}] {, }]]
  }
  set gates [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *]
  puts [format "cells %-15s %5d" all_gates [llength $gates]]
}

# Clock gate enables
# The enable of an integrated clock gate is timed at its GATE pin against the
# gate's own clock pin. The gates in front of SRAM clock pins are listed one
# by one, each beside the chip select of its port.
proc worst_slack {pins delay} {
  set worst ""
  foreach path [find_timing_paths -to $pins -path_delay $delay -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < $worst} {
      set worst [get_property $path slack]
    }
  }
  return $worst
}
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *] -filter "lib_pin_name == GATE"]
if {[llength $gate_pins] > 0} {
  set setup [worst_slack $gate_pins max]
  set hold [worst_slack $gate_pins min]
  if {$setup eq "" || $hold eq ""} {
    fail "no timed path to a clock gate's enable"
  }
  puts [format "gating all gates      setup %+.3f ns, hold %+.3f ns over %d gates" $setup $hold [llength $gate_pins]]
  set worst_gate ""
  foreach path [find_timing_paths -to $gate_pins -path_delay max -group_path_count 1] {
    if {$worst_gate eq "" || [get_property $path slack] < [get_property $worst_gate slack]} {
      set worst_gate $path
    }
  }
  puts [format "gating worst enable   %+.3f ns, %s to %s" [get_property $worst_gate slack] \
    [get_full_name [get_property $worst_gate startpoint]] [get_full_name [get_property $worst_gate endpoint]]]
  lappend class_margins [list gate_enables $setup [data_path_delay $worst_gate]]
  if {$setup < 0 || $hold < 0} {
    fail "a clock gate's enable misses its setup or hold check"
  }
}
foreach macro $macros {
  foreach {clock_name select_name} {clk0 csb0 clk1 csb1} {
    set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name == $clock_name"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    set cell [get_cells -quiet -of_objects $driver]
    if {$cell eq "" || ![string match *sdlclkp* [get_property $cell ref_name]]} {
      continue
    }
    set gate [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
    set select [get_pins -of_objects $macro -filter "lib_pin_name == $select_name"]
    puts [format "gating %-40s setup %+.3f hold %+.3f ns; %s setup %+.3f hold %+.3f ns" \
      [get_full_name $cell] [worst_slack $gate max] [worst_slack $gate min] \
      $select_name [worst_slack $select max] [worst_slack $select min]]
  }
}

# Slew at every register and macro clock pin, held to the specification's
# 150 ps at tt_025C_1v80
set worst_slew 0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$worst_pin eq ""} {
  fail "no clock pin has a slew"
}
puts [format "clock pin slew        %.1f ps at %s" [expr {$worst_slew * 1000}] $worst_pin]
if {$corner eq "tt_025C_1v80" && $worst_slew > 0.150} {
  fail "clock pin slew over 150 ps at $corner"
}

# Margin of each path class and of the clock gate enables at ss: the slack as
# a share of its worst path's data delay, that is how much slower that path's
# cells and wires may be, to first order, before it fails, thinnest first.
# The thinnest decide the speed grade. A path from a port counts from the
# port, so the budget outside the block is left out.
if {$corner eq "ss_100C_1v60"} {
  set shares {}
  foreach margin $class_margins {
    lassign $margin name slack delay
    if {$delay <= 0} {
      fail "path class $name has a data delay of $delay ns"
    }
    lappend shares [list $name $slack $delay [expr {100.0 * $slack / $delay}]]
  }
  foreach share [lsort -real -index 3 $shares] {
    puts [format "margin %-14s %+.3f ns of a %.3f ns data path, %.2f%%" {*}$share]
  }
}

puts "PASS: figures of $layout_dir at $corner"
