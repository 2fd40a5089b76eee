# Clock tree: leaf trees under the gates and taps, tap padding, repair at two corners

set flow_dir [file dirname [info script]]
set timing_corners {slow fast}
source $flow_dir/setup.tcl
load_stage 2_place
source $flow_dir/layers.tcl
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1

# Trunk taps and clock gates
set taps {}
set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clk_tap_* $name] && ![string match *_a $name]} {
    dict set taps [string range $name 8 end] [[$inst findITerm Y] getNet]
  } elseif {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# Clock gates split among their registers
# A gate with many registers got three or four tree levels of its own below it,
# and those set the clk insertion. Such a gate is cloned for each group of at
# most gate_group registers within gate_span, and each copy is placed at its
# group's centre and hangs on the tap nearest to it, as the registers did at
# placement. A clone has the gate's inputs, so every register keeps its enable.
set tap_points {}
dict for {name net} $taps {
  set box [[$block findInst clk_tap_$name] getBBox]
  lappend tap_points [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc nearest_tap {x y} {
  set best ""
  foreach point $::tap_points {
    lassign $point net tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set gate_group 24
set gate_span [expr {250 * [$block getDbUnitsPerMicron]}]
proc sink_groups {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $::gate_group && $width + $height <= $::gate_span)} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]]] [sink_groups [lrange $sorted $half end]]]
}

set clones {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set groups [sink_groups $sinks]
  if {[llength $groups] == 1} {
    continue
  }
  set clock_net [[$gate findITerm CLK] getNet]
  set on_tap [expr {[lsearch -exact [dict values $taps] $clock_net] >= 0}]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set driver $gate
      set net $gated_net
    } else {
      set driver [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
      foreach pin {CLK GATE SCE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_$index"]
      $net setSigType CLOCK
      [$driver findITerm GCLK] connect $net
      lappend clones $driver
    }
    set x 0
    set y 0
    foreach sink $group {
      lassign $sink iterm sink_x sink_y
      if {$index > 0} {
        $iterm disconnect
        $iterm connect $net
      }
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    if {$on_tap} {
      set clock_pin [$driver findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [nearest_tap $x $y]
    }
    incr index
  }
}
puts "cts: [llength $clones] clock gate clones"
lappend gates {*}$clones
detailed_placement

# Gated trees first
# The builder then sees each gate's own tree as insertion delay and puts the
# gates near the root of their tap's tree. Built in one call with the taps,
# the gated branches came 1.8 ns after the other registers.
set gated_nets [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}]
clock_tree_synthesis -clk_nets $gated_nets -max_slew 0.2 \
  -sink_clustering_size 40 -sink_clustering_max_diameter 250

# Tap trees and pclk
# With the gates split, a tap clocks a hundred or more gates spread over its
# region, and the builder's own clusters gave it four levels. Clusters as wide
# as the gated trees' took the latest tap's sinks 0.28 ns earlier.
set tree_nets [lmap net [dict values $taps] {$net getName}]
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -max_slew 0.2 \
  -sink_clustering_size 40 -sink_clustering_max_diameter 250
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tap of a clock pin, back through the tree, the gates and the padding
set tap_cache [dict create]
proc tap_of {net} {
  set start [$net getName]
  if {[dict exists $::tap_cache $start]} {
    return [dict get $::tap_cache $start]
  }
  set tap ""
  for {set depth 0} {$depth < 32 && $tap eq ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set tap port
      break
    }
    set name [$driver getName]
    if {[string match clk_tap_* $name] && ![string match *_a $name]} {
      set tap [string range $name 8 end]
    } elseif {[string match *__sdlclkp_* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver getFirstInput] getNet]
    }
  }
  dict set ::tap_cache $start $tap
  return $tap
}

# Latest clk arrival at the slow corner under each tap, flops and macros alike
proc tap_arrivals {} {
  set late [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set tap [tap_of [$iterm getNet]]
    if {$tap eq "port"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $late $tap] || $arrival > [dict get $late $tap]} {
      dict set late $tap $arrival
    }
  }
  return $late
}

# Tap padding
# The trunk reaches its taps between 0.9 and 2.1 ns, so the early taps get
# delay cells in front of their tap inverter until their latest sink comes
# within a step of the latest sink of the block. In front of the inverter
# each cell drives one clkinv_16 input, so its delay is known.
set pad_cells {{1.15 sky130_fd_sc_hd__clkdlybuf4s50_2} {0.3 sky130_fd_sc_hd__clkdlybuf4s15_2} {0.15 sky130_fd_sc_hd__clkbuf_2}}
set pad_count 0
set late [tap_arrivals]
set target [tcl::mathfunc::max {*}[dict values $late]]
dict for {tap arrival} $late {
  puts [format "cts: tap %-12s latest sink %.3f ns before padding" $tap $arrival]
}
for {set round 0} {$round < 12} {incr round} {
  set padded 0
  dict for {tap arrival} $late {
    set gap [expr {$target - $arrival}]
    foreach entry $pad_cells {
      lassign $entry step master
      if {$gap > $step} {
        set name clk_pad_${tap}_[incr pad_count]
        set inverter [$block findInst clk_tap_$tap]
        $inverter setDoNotTouch 0
        insert_buffer -load_pins [get_pins clk_tap_$tap/A] -buffer_cell $master \
          -buffer_name $name -net_name $name
        $inverter setDoNotTouch 1
        incr padded
        break
      }
    }
  }
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
  set before $late
  set late [tap_arrivals]
  dict for {tap arrival} $late {
    if {$arrival != [dict get $before $tap]} {
      puts [format "cts: round %d tap %-12s %+.3f ns to %.3f" $round $tap [expr {$arrival - [dict get $before $tap]}] $arrival]
    }
  }
}
puts "cts: $pad_count padding buffers"
dict for {tap arrival} [tap_arrivals] {
  puts [format "cts: tap %-12s latest sink %.3f ns" $tap $arrival]
}
set_dont_touch [get_cells clk_pad_*]
detailed_placement

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port buffers
# Every switching port must meet a buffer before any logic, and repair left
# some inputs and outputs wired straight to their gates.
buffer_ports

# Repair
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0.15
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
set report [open $layout_dir/reports/3_cts_timing.rpt w]
foreach corner $timing_corners {
  puts $report "$corner setup wns [format %.3f [sta::worst_slack -max -corner $corner]] ns"
  puts $report "$corner setup tns [format %.3f [sta::total_negative_slack -max -corner $corner]] ns"
  puts $report "$corner hold wns [format %.3f [sta::worst_slack -min -corner $corner]] ns"
}
close $report
puts [exec cat $layout_dir/reports/3_cts_timing.rpt]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $layout_dir/reports/3_cts_checks.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $layout_dir/reports/3_cts_checks.rpt

report_design_area
save_stage 3_cts
write_verilog $layout_dir/3_cts.v
