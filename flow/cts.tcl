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

# Trunk taps, their front nets, and clock gates
# Placement left the sinks on the front nets, which are in phase with clk.
set taps {}
set fronts {}
set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clk_tap_* $name] && ![string match *_a $name]} {
    dict set taps [string range $name 8 end] [[$inst findITerm Y] getNet]
    dict set fronts [string range $name 8 end] [[$inst findITerm A] getNet]
  } elseif {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# Groups of sinks by halving the longer side
proc bisect {items limit span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] == 1 || ([llength $items] <= $limit && $width + $height <= $span)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [bisect [lrange $sorted $half end] $limit $span]]
}
proc centre {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Clock gates split among their registers
# A gate with many registers got three or four tree levels of its own below it,
# and those set the clk insertion. Such a gate is cloned for each group of at
# most gate_group registers within gate_span, and each copy is placed at its
# group's centre and hangs on the tap nearest to it, as the registers did at
# placement. A clone has the gate's inputs, so every register keeps its enable.
# The groups are small enough for the gate to drive its registers with no tree
# below it, which saves the two inverter levels that the builder put there.
set tap_points {}
dict for {name net} $fronts {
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

set gate_group 8
set gate_span [expr {100 * [$block getDbUnitsPerMicron]}]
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
  set groups [bisect $sinks $gate_group $gate_span]
  if {[llength $groups] == 1} {
    continue
  }
  set clock_net [[$gate findITerm CLK] getNet]
  set on_tap [expr {[lsearch -exact [dict values $fronts] $clock_net] >= 0}]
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

# Leaves and tap inverters
# Below each tap one level of clkinv_8 leaves drives the sinks, with no tree
# builder in between. The builder's own trees put two or three buffer levels
# there, buf_1 and clkbuf_1 among them, and a buffer at the slow corner takes
# 0.4 to 0.6 ns where a clock inverter takes 0.25 to 0.35. Gate copies,
# registers and SRAM clock pins get leaves of their own, because the registers
# behind a gate come about 0.45 ns later, and post-route padding then delays
# the early leaves alone. A tap inverter drives at most tap_leaves leaves, so
# a tap with more gets more inverters on the same input, each at the centre
# of its leaves.
set leaf_size 16
set leaf_span [expr {250 * [$block getDbUnitsPerMicron]}]
# Release 1.3 gives the gate copies smaller leaves: sixteen copies on one leaf
# (0.13 pF) set its latest clock pin.
set gate_leaf_size [expr {[info exists ::env(GATE_LEAF_SIZE)] ? $::env(GATE_LEAF_SIZE) : $leaf_size}]
set tap_leaves [expr {[info exists ::env(TAP_LEAVES)] ? $::env(TAP_LEAVES) : 12}]
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8]
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
proc add_driver {master name input items} {
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  lassign [centre $items] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}
# A gate in front of an SRAM clock pin is a macro sink and gets a leaf of its own
proc gates_macro {inst} {
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}
# A front drives at most front_fanout tap inverters, about 0.41 pF at 0.67 ns
# slew. The inverters past that hang on a second front beside the first, on
# the same trunk net, because an eighth pushed the front past the 0.75 ns slew
# limit.
set front_fanout 7
proc second_front {tap} {
  set front [$::block findInst clk_tap_${tap}_a]
  set inst [odb::dbInst_create $::block [$front getMaster] clk_tap_${tap}_b]
  set net [odb::dbNet_create $::block clk_tap_${tap}_b]
  $net setSigType CLOCK
  [$inst findITerm A] connect [[$front findITerm A] getNet]
  [$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]] connect $net
  lassign [$front getLocation] x y
  $inst setLocation $x [expr {$y + 2 * [[$front getMaster] getHeight]}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $net
}
set leaf_count 0
set tap_count 0
dict for {tap tap_net} $taps {
  set kinds [dict create gate {} register {} macro {}]
  foreach iterm [[dict get $fronts $tap] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match clk_tap_* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macro
      set box [$iterm getBBox]
    } elseif {[string match *__sdlclkp_* [$master getName]]} {
      set kind [expr {[gates_macro $inst] ? "macro" : "gate"}]
      set box [$inst getBBox]
    } else {
      set kind register
      set box [$inst getBBox]
    }
    dict lappend kinds $kind [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set leaves {}
  dict for {kind sinks} $kinds {
    if {[llength $sinks] == 0} {
      continue
    }
    set size [expr {$kind eq "gate" ? $gate_leaf_size : $leaf_size}]
    foreach group [expr {$kind eq "macro" ? [lmap sink $sinks {list $sink}] : [bisect $sinks $size $leaf_span]}] {
      lappend leaves [list $group {*}[centre $group]]
    }
  }
  set tap_inst [$block findInst clk_tap_$tap]
  set tap_input [[$tap_inst findITerm A] getNet]
  set index 0
  foreach tap_group [bisect $leaves $tap_leaves [expr {100000 * [$block getDbUnitsPerMicron]}]] {
    if {$index == $front_fanout} {
      set tap_input [second_front $tap]
    }
    if {$index == 0} {
      set net $tap_net
    } else {
      set net [add_driver $tap_master clk_tap_${tap}_$index $tap_input $tap_group]
      [$block findInst clk_tap_${tap}_$index] setDoNotTouch 1
      incr tap_count
    }
    foreach leaf $tap_group {
      set group [lindex $leaf 0]
      foreach sink $group {
        [lindex $sink 0] disconnect
      }
      set leaf_net [add_driver $leaf_master clk_leaf_${tap}_[incr leaf_count] $net $group]
      foreach sink $group {
        [lindex $sink 0] connect $leaf_net
      }
    }
    incr index
  }
}
puts "cts: $leaf_count leaves, $tap_count more tap inverters"

# Repair must not size a gate down: with eight registers a smaller gate
# would break the typical clock-pin slew limit of 150 ps.
foreach gate $gates {
  $gate setDoNotTouch 1
}
detailed_placement

# pclk
clock_tree_synthesis -clk_nets [[[$block findBTerm pclk] getNet] getName] -max_slew 0.2 \
  -sink_clustering_size 40 -sink_clustering_max_diameter 250
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf of a clock pin, back through the gates and the padding
proc leaf_of {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match clk_leaf_* [$driver getName]]} {
      return [$driver getName]
    }
    if {![string match *__sdlclkp_* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

# Latest clk arrival at the slow corner under each leaf
proc leaf_arrivals {} {
  set late [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set leaf [leaf_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$leaf eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $late $leaf] || $arrival > [dict get $late $leaf]} {
      dict set late $leaf $arrival
    }
  }
  return $late
}

# Leaf padding
# The trunk reaches its taps between 0.9 and 2.1 ns, and below a tap the
# registers behind a gate come about 0.45 ns after the others, so the early
# leaves get delay cells in front of them. Padding is left 0.5 ns short of the
# latest leaf here, since the placement estimate is off by up to 0.4 ns, and
# the post-route round pads on extracted wires. The pads sit on the tap nets,
# which are short, and never on a trunk net. In front of a leaf each cell
# drives one clkinv_8 input, so its delay is known (the figures are those of
# the routed layout at ss_100C_1v60).
set pad_cells {{1.1 sky130_fd_sc_hd__clkdlybuf4s50_2} {0.6 sky130_fd_sc_hd__clkdlybuf4s15_2} {0.35 sky130_fd_sc_hd__clkbuf_2}}
set pad_short 0.5
set pad_count 0
set late [leaf_arrivals]
set target [tcl::mathfunc::max {*}[dict values $late]]
puts [format "cts: latest leaf %.3f ns, earliest %.3f ns before padding" $target [tcl::mathfunc::min {*}[dict values $late]]]
for {set round 0} {$round < 12} {incr round} {
  set padded 0
  dict for {leaf arrival} $late {
    set gap [expr {$target - $pad_short - $arrival}]
    foreach entry $pad_cells {
      lassign $entry step master
      if {$gap > $step} {
        set name clk_pad_[incr pad_count]
        insert_buffer -load_pins [get_pins $leaf/A] -buffer_cell $master \
          -buffer_name $name -net_name ${name}_net
        incr padded
        break
      }
    }
  }
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
  set late [leaf_arrivals]
}
puts "cts: $pad_count padding buffers"
puts [format "cts: latest leaf %.3f ns, earliest %.3f ns after padding" \
  [tcl::mathfunc::max {*}[dict values $late]] [tcl::mathfunc::min {*}[dict values $late]]]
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
