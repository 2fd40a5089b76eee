# Worst setup paths: start, end, module, logic depth, cell and wire delay

proc module_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[get_ports -quiet $name] ne ""} {
    return port
  }
  set inst [file dirname [string map {. /} [get_full_name [get_cells -of_objects $pin]]]]
  return [expr {$inst eq "." ? "top" : [string map {/ .} $inst]}]
}

set path_ends [find_timing_paths -path_delay max -group_path_count 25 -endpoint_path_count 1 -sort_by_slack]
set rows {}
foreach path_end $path_ends {
  set points [get_property $path_end points]
  set cell_delay 0.0
  set wire_delay 0.0
  set depth -1
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set step [expr {$arrival - $previous_arrival}]
      set same_cell [expr {![sta::Pin_is_top_level_port $pin] && ![sta::Pin_is_top_level_port $previous_pin]
        && [get_cells -of_objects $pin] eq [get_cells -of_objects $previous_pin]}]
      if {$same_cell} {
        set cell_delay [expr {$cell_delay + $step}]
        incr depth
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous [list $pin $arrival]
  }
  lappend rows [list [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    [module_of [get_property $path_end endpoint]] [expr {max($depth, 0)}] $cell_delay $wire_delay \
    [get_name [get_property $path_end endpoint_clock]]]
}

set report [open $layout_dir/reports/2_place_paths.rpt w]
puts $report [format "%8s %6s %5s %7s %7s  %-22s %-44s %s" slack_ns clock depth cell_ns wire_ns module start end]
foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
  lassign $row slack start end module depth cell wire clock
  puts $report [format "%8.3f %6s %5d %7.3f %7.3f  %-22s %-44s %s" \
    $slack $clock $depth $cell $wire $module $start $end]
}
close $report
puts [exec cat $layout_dir/reports/2_place_paths.rpt]

set report [open $layout_dir/reports/2_place_timing.rpt w]
puts $report "setup wns [format %.3f [sta::worst_slack -max]] ns"
puts $report "setup tns [format %.3f [sta::total_negative_slack -max]] ns"
puts $report "hold wns [format %.3f [sta::worst_slack -min]] ns"
close $report
puts [exec cat $layout_dir/reports/2_place_timing.rpt]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $layout_dir/reports/2_place_checks.rpt
