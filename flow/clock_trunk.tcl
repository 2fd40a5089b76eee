# Clock trunk: clock inverters from the clk pin along the channels, with taps

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
load_stage 1_scan
source $flow_dir/layers.tcl
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Geometry from the placed macros
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    lappend bank_boxes [$inst getBBox]
  }
}
set west_x0 [um [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box xMin}]]]
set east_x1 [um [tcl::mathfunc::max {*}[lmap box $bank_boxes {$box xMax}]]]
set west_x1 [um [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box xMax}]]]
set east_x0 [um [tcl::mathfunc::max {*}[lmap box $bank_boxes {$box xMin}]]]
set row_bottoms [lsort -real -unique [lmap box $bank_boxes {um [$box yMin]}]]
set row_tops [lsort -real -unique [lmap box $bank_boxes {um [$box yMax]}]]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]

set channel_mid {}
set lower $core_y0
foreach bottom $row_bottoms top $row_tops {
  lappend channel_mid [expr {($lower + $bottom) / 2}]
  set lower $top
}
lappend channel_mid [expr {($lower + $core_y1) / 2}]

set clk_pin [[$block findBTerm clk] getBBox]
set trunk_y [um [expr {([$clk_pin yMin] + [$clk_pin yMax]) / 2}]]
set central_x [expr {($west_x1 + $east_x0) / 2}]
set strip_x [expr {($east_x1 + $core_x1) / 2}]
set west_branch_x [expr {$west_x0 - 100}]
set input_x [expr {$core_x0 + 250}]

# Inverters
# clkinv_16 stages at most 1.1 mm apart: longer steps gained little at the slow
# corner and pushed the trunk slews past 0.3 ns, and clkinv_8 was 0.8 ns slower.
set inverter [$db findMaster sky130_fd_sc_hd__clkinv_16]
set trunk_step 1100.0
set stage 0
set trunk_insts {}
set trunk_nets {}

# Free sites by row: the rows as cut around the halos, less the taps
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc is_free {x y width} {
  if {![dict exists $::row_spans $y]} {
    return ""
  }
  foreach span [dict get $::row_spans $y] {
    lassign $span x0 x1 orient
    if {$x >= $x0 && $x + $width <= $x1 && ($x - $x0) % $::site_width == 0} {
      if {[dict exists $::taken $y]} {
        foreach used [dict get $::taken $y] {
          lassign $used u0 u1
          if {$x < $u1 && $x + $width > $u0} {
            return ""
          }
        }
      }
      return $orient
    }
  }
  return ""
}

# Nearest free place, searched outward by rows and sites
proc legal_place {inst x y} {
  set width [[$inst getMaster] getWidth]
  set core [$::block getCoreArea]
  set row0 [expr {round(double($y - [$core yMin]) / $::row_height)}]
  set site0 [expr {round(double($x - $width / 2 - [$core xMin]) / $::site_width)}]
  for {set reach 0} {$reach < 200} {incr reach} {
    foreach dr [list 0 -1 1 -2 2] {
      foreach ds [list $reach [expr {-$reach}]] {
        set ly [expr {[$core yMin] + ($row0 + $dr) * $::row_height}]
        set lx [expr {[$core xMin] + ($site0 + $ds) * $::site_width}]
        set orient [is_free $lx $ly $width]
        if {$orient ne ""} {
          $inst setOrient $orient
          $inst setLocation $lx $ly
          $inst setPlacementStatus FIRM
          dict lappend ::taken $ly [list $lx [expr {$lx + $width}]]
          return
        }
      }
    }
  }
  error "clock trunk: no free site near [um $x] [um $y] for [$inst getName]"
}

set parity [dict create]

proc add_inverter {input x y name} {
  return [add_cell $::inverter $input $x $y $name]
}

proc add_cell {master input x y name} {
  set inst [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block $name]
  [$inst findITerm A] connect $input
  [$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]] connect $output
  $output setSigType CLOCK
  legal_place $inst [expr {int(round($x * $::dbu))}] [expr {int(round($y * $::dbu))}]
  lappend ::trunk_insts $inst
  lappend ::trunk_nets $output
  set inverting [string match *inv* [$master getName]]
  dict set ::parity $output [expr {$inverting ? 1 - [dict get $::parity $input] : [dict get $::parity $input]}]
  return $output
}

# Point at a distance along a path of straight runs
proc point_at {path distance} {
  foreach {x0 y0} [lrange $path 0 1] break
  foreach {x1 y1} [lrange $path 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length || $length == 0} {
      set f [expr {$length > 0 ? $distance / $length : 0}]
      return [list [expr {$x0 + ($x1 - $x0) * $f}] [expr {$y0 + ($y1 - $y0) * $f}]]
    }
    set distance [expr {$distance - $length}]
    set x0 $x1
    set y0 $y1
  }
  return [list $x0 $y0]
}

proc path_length {path} {
  set total 0.0
  foreach {x0 y0} [lrange $path 0 1] break
  foreach {x1 y1} [lrange $path 2 end] {
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
    set x0 $x1
    set y0 $y1
  }
  return $total
}

# Net of a branch at a distance along it
proc net_at {stages distance} {
  set driver ""
  foreach {start net} $stages {
    if {$start <= $distance + 1e-6} {
      set driver $net
    }
  }
  return $driver
}

# A branch starts with a stage at its first point, so its parent net only
# gains a short stub, and then has a stage every trunk_step or less. Taps are
# given as distances along the branch; each hangs on the net that passes it.
# A run can also be cut at given distances: a new stage starts just past each
# cut, so that a branch taken there hangs on the end of the stage before it
# and not on one more stage. A stretch up to trunk_reach long between cuts
# takes one stage.
set trunk_reach 1600.0
proc branch {input path tap_list {cuts {}} {reach ""}} {
  if {$reach eq ""} {
    set reach $::trunk_reach
  }
  set length [path_length $path]
  set starts {}
  set begin 0.0
  foreach end [concat [lsort -real $cuts] $length] {
    set span [expr {$end - $begin}]
    if {$span <= 0} {
      continue
    }
    set count [expr {$span <= $reach ? 1 : int(ceil($span / $::trunk_step))}]
    for {set i 0} {$i < $count} {incr i} {
      lappend starts [expr {$begin + $span * $i / $count}]
    }
    set begin $end
  }
  set stages {}
  set net $input
  foreach distance $starts {
    lassign [point_at $path $distance] x y
    set net [add_inverter $net $x $y clk_trunk_[incr ::stage]]
    lappend stages $distance $net
  }
  foreach {name distance} $tap_list {
    lassign [point_at $path $distance] x y
    tap [net_at $stages $distance] $x $y $name
  }
  return $stages
}

# A tap has a front cell and an inverter, so that the tap inverters that the
# clock tree stage adds beside it load the front net and not the trunk. The
# tap net carries the inverted clock, because each leaf below it is one
# inverter. The front is an inverter where the trunk net is inverted, and a
# clkbuf_16 where it is not; its input is a fifth of a clkinv_16's. With the
# added tap inverters on the trunk, the west branch's first stage drove
# 1.3 pF at 1.4 ns slew.
set buffer [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set taps {}
proc tap {input x y name} {
  set master [expr {[dict get $::parity $input] == 1 ? $::inverter : $::buffer}]
  set input [add_cell $master $input $x $y clk_tap_${name}_a]
  set net [add_cell $::inverter $input [expr {$x + 12}] $y clk_tap_$name]
  lappend ::taps $name $net
  return $net
}

# Trunk
# The main run follows the southern channel to the east strip and climbs it.
# Branches climb the west region, tapped before the trunk leaves it, and the
# central channel.
set clk_net [[$block findBTerm clk] getNet]
dict set parity $clk_net 0
set pin_x [expr {$core_x0 + 10}]
set strip_top [lindex $channel_mid 4]
set main_path [list $pin_x $trunk_y $strip_x $trunk_y $strip_x $strip_top]
set main_length [path_length $main_path]
set to_strip [expr {$strip_x - $pin_x}]
set main [branch $clk_net $main_path [list \
  east_0 [expr {$to_strip + 16}] \
  east_2 [expr {$to_strip + [lindex $channel_mid 2] - $trunk_y}] \
  east_4 $main_length] \
  [list [expr {$west_branch_x - $pin_x + 1}] [expr {$central_x - $pin_x + 1}] [expr {$to_strip + 1}]]]

set input_y [expr {$core_y0 + 0.25 * ($core_y1 - $core_y0)}]
branch [net_at $main [expr {$input_x - $pin_x}]] \
  [list $input_x [expr {$trunk_y + 8}] $input_x $input_y] \
  [list west_input [expr {$input_y - $trunk_y - 8}]]

# Taps along the west and central branches stand tap_pitch apart, so that
# no tap inverter pair serves more than a few hundred clock sinks. With taps
# only at the channels, the central_3 pair drove 16 tap inverters at 0.8 pF.
set tap_pitch 250.0
proc taps_along {prefix length} {
  set tap_list {}
  set count [expr {int(ceil(($length - 8) / $::tap_pitch))}]
  for {set k 0} {$k <= $count} {incr k} {
    lappend tap_list ${prefix}_$k [expr {8 + ($length - 8) * $k / $count}]
  }
  return $tap_list
}

set west_top [lindex $channel_mid 3]
set west_length [expr {$west_top - $trunk_y - 8}]
branch [net_at $main [expr {$west_branch_x - $pin_x}]] \
  [list $west_branch_x [expr {$trunk_y + 8}] $west_branch_x $west_top] \
  [taps_along west $west_length]

# The central channel takes three branches side by side, for its southern,
# middle and northern taps, each one stage long, so that every central tap
# is one stage from the main run and its front is an inverter. As one
# branch, its first stage drove seven fronts at 0.52 pF and 0.56 ns slew,
# and the northern taps sat a stage later behind a clkbuf_16 front.
set central_length [expr {[lindex $channel_mid 4] - $trunk_y - 8}]
set central_parts [dict create south {} middle {} north {}]
foreach {name distance} [taps_along central $central_length] {
  set part [expr {$distance < 0.45 * $central_length ? "south" : ($distance < 0.8 * $central_length ? "middle" : "north")}]
  dict lappend central_parts $part $name $distance
}
set central_net [net_at $main [expr {$central_x - $pin_x}]]
set offset 0
foreach part {south middle north} {
  set part_taps [dict get $central_parts $part]
  set x [expr {$central_x + $offset}]
  branch $central_net [list $x [expr {$trunk_y + 8}] $x [expr {$trunk_y + 8 + [lindex $part_taps end]}]] \
    $part_taps {} [expr {$central_length + 8}]
  incr offset 12
}

puts "clock trunk: [llength $trunk_insts] inverters, [expr {[llength $taps] / 2}] taps"

set_dont_touch [lmap inst $trunk_insts {$inst getName}]

# Double width and spacing on met3 and met4
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

save_stage 1_trunk

# Timing at floorplan
# The sinks are taken off the clock pin in this session only, and each tap is
# loaded as by about eight leaf inverters and 300 um of wire. Wires are estimated at the layers' own width, which leaves the
# double-width trunk some margin.
foreach iterm [$clk_net getITerms] {
  if {[lsearch -exact $trunk_insts [$iterm getInst]] < 0} {
    $iterm disconnect
  }
}
foreach {name net} $taps {
  set_load 0.12 [get_nets [$net getName]]
}
set_wire_rc -clock -layers {met3 met4}
set_propagated_clock [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
estimate_parasitics -placement

# Arrivals count from the clk pin, so the delay of the driver that the SDC
# puts outside it is left out (taken at the first stage's input, 10 um away).
proc late_rise {pin} {
  sta::with_output_to_variable arrivals { report_arrival -digits 3 $pin }
  # An inverted net shows the rising clock edge as a fall.
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $arrivals -> \
    rise_early rise_late fall_early fall_late]} {
    error "clock trunk: no arrival at [get_full_name $pin]"
  }
  set late [expr {[string is double -strict $rise_late] ? $rise_late : $fall_late}]
  if {![string is double -strict $late]} {
    error "clock trunk: no arrival at [get_full_name $pin]"
  }
  return $late
}

set budget 2.2
set worst 0.0
set at_pin [late_rise [get_pins clk_trunk_1/A]]
set report [open $layout_dir/reports/1_trunk_taps.rpt w]
puts $report [format "%-12s %8s %8s %8s %8s" tap x_um y_um late_ns slew_ns]
foreach {name net} $taps {
  set pin [get_pins [$net getName]/Y]
  set late [expr {[late_rise $pin] - $at_pin}]
  set box [[$block findInst [$net getName]] getBBox]
  puts $report [format "%-12s %8.1f %8.1f %8.3f %8.3f" $name [um [$box xMin]] [um [$box yMin]] \
    $late [get_property $pin slew_max]]
  set worst [expr {max($worst, $late)}]
}
puts $report [format "farthest tap %.3f ns from the pin, budget %.1f ns" $worst $budget]
close $report
puts [exec cat $layout_dir/reports/1_trunk_taps.rpt]
if {$worst > $budget} {
  error "clock trunk: farthest tap at $worst ns, over the budget"
}
