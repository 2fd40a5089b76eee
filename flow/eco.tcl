# Post-route round on extracted wires: tap padding, repair, incremental route, fill

set flow_dir [file dirname [info script]]
set timing_corners {slow typical fast}
source $flow_dir/setup.tcl
load_stage 4_route
source $flow_dir/layers.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1

# Net names
# The timer reads a SPEF node such as clk_trunk_2:75 as a pin of the
# instance clk_trunk_2 when a net has its driver's name, and then drops the
# whole net. The trunk, tap, scan-enable and reset trees were named so, and
# timed without wires, so those nets get a suffix.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "eco: $renamed nets renamed"

# Extraction at each corner
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rules {slow max typical nom fast min}
proc extract_corners {tag} {
  foreach corner $::timing_corners {
    set rules $::rules_dir/rules.openrcx.sky130A.[dict get $::corner_rules $corner].calibre
    extract_parasitics -ext_model_file $rules
    write_spef $::layout_dir/${tag}_$corner.spef
  }
  foreach corner $::timing_corners {
    read_spef -corner $corner $::layout_dir/${tag}_$corner.spef
  }
}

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

extract_corners 5_routed
timing_report $layout_dir/reports/5_routed_timing.rpt

# Leaf of a clock pin, back through the gates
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

# Earliest and latest clk arrival at the slow corner, by leaf. ::macro_leaves
# lists the leaves that clock an SRAM.
proc leaf_windows {} {
  set ::macro_leaves {}
  set windows [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [leaf_of [$iterm getNet]]
    if {$leaf eq ""} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend ::macro_leaves $leaf
    }
    if {![dict exists $windows $leaf]} {
      dict set windows $leaf [list $arrival $arrival]
    }
    lassign [dict get $windows $leaf] early late
    dict set windows $leaf [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}]]
  }
  return $windows
}

proc report_windows {label} {
  set windows [leaf_windows]
  set early [tcl::mathfunc::min {*}[lmap window [dict values $windows] {lindex $window 0}]]
  set late [tcl::mathfunc::max {*}[lmap window [dict values $windows] {lindex $window 1}]]
  set latest [lindex [dict keys [dict filter $windows script {leaf window} {expr {[lindex $window 1] == $late}}]] 0]
  puts [format "eco: %-8s %d leaves, clock pins from %.3f to %.3f ns, latest under %s" $label \
    [dict size $windows] $early $late $latest]
}

# Cells and nets before the changes
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]
  }
  return [lsort $pins]
}
proc snapshot {} {
  set ::masters_before [dict create]
  foreach inst [$::block getInsts] {
    dict set ::masters_before [$inst getName] [[$inst getMaster] getName]
  }
  set ::pins_before [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
      dict set ::pins_before [$net getName] [net_pins $net]
    }
  }
}
snapshot
global_route -start_incremental

# Leaf padding on extracted wires
# The pads of the tree stage were set on placement estimates and stop 0.5 ns
# short of the latest leaf. Here each leaf is padded up to the latest leaf on
# the extracted wires, in one pass: once a pad has gone into a tap net, that
# net is timed on an estimate until the final extraction, and that estimate
# was up to 0.9 ns late, so arrivals are not read again between pads. Pads go
# in at the front of a leaf's chain, so that the last pad keeps its load. The
# gains are the medians measured on extracted wires at the slow corner (a pad
# in front of a leaf input is slower than one that drives another pad), and
# their spread of up to 0.1 ns a pad is why padding stops pad_short before
# the latest leaf. SRAM clock pins stop 0.15 ns shorter still, as their read
# paths start at the falling edge and take the early clock well.
report_windows routed
set pad_gains {
  sink {{1.03 sky130_fd_sc_hd__clkdlybuf4s50_2} {0.55 sky130_fd_sc_hd__clkdlybuf4s15_2} {0.29 sky130_fd_sc_hd__clkbuf_2}}
  chain {{0.9 sky130_fd_sc_hd__clkdlybuf4s50_2} {0.36 sky130_fd_sc_hd__clkdlybuf4s15_2} {0.19 sky130_fd_sc_hd__clkbuf_2}}
}
set pad_short 0.1
set pad_count 0
proc chain_front {pin} {
  set front [sta::sta_to_db_pin [get_pins $pin]]
  set kind sink
  while 1 {
    set driver ""
    foreach iterm [[$front getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clk_pad_* [$driver getName]]} {
      return [list $front $kind]
    }
    set front [$driver findITerm A]
    set kind chain
  }
}
proc pad_leaf {pin gap} {
  set padded 0
  while 1 {
    lassign [chain_front $pin] front kind
    set master ""
    foreach entry [dict get $::pad_gains $kind] {
      lassign $entry gain candidate
      if {$gain <= $gap} {
        set master $candidate
        break
      }
    }
    if {$master eq ""} {
      return $padded
    }
    set name clk_pad_eco_[incr ::pad_count]
    set load [get_pins [[$front getInst] getName]/[[$front getMTerm] getName]]
    insert_buffer -load_pins $load -buffer_cell $master -buffer_name $name -net_name ${name}_net
    set gap [expr {$gap - $gain}]
    incr padded
  }
}

set pads [get_cells -quiet clk_pad_*]
if {[llength $pads] > 0} {
  unset_dont_touch $pads
}
# Release 1.3 pads the SRAM leaves like the others (MACRO_MARGIN = 0): at 10 ns
# its half-cycle reads keep over 1.5 ns, and the earlier macro pins set the
# clk skew.
set macro_margin [expr {[info exists ::env(MACRO_MARGIN)] ? $::env(MACRO_MARGIN) : 0.15}]
set windows [leaf_windows]
set latest [tcl::mathfunc::max {*}[lmap window [dict values $windows] {lindex $window 1}]]
set target [expr {$latest - $pad_short}]
puts [format "eco: latest leaf %.3f ns, padding target %.3f ns" $latest $target]
dict for {leaf window} $windows {
  set leaf_target [expr {$leaf in $::macro_leaves ? $target - $macro_margin : $target}]
  pad_leaf $leaf/A [expr {$leaf_target - [lindex $window 1]}]
}
puts "eco: $pad_count padding buffers"
set_dont_touch [get_cells clk_pad_*]

# Repair
# The router's timer reads the far-end slew of a long RC net at about half of
# what sign-off reads (0.58 against 1.06 ns behind antbuf18168), so the slew
# limit gets the same 30% margin as at global route.
repair_design -slew_margin 30
repair_timing -setup
repair_timing -hold -hold_margin 0.05
timing_report $layout_dir/reports/5_eco_repaired_timing.rpt

# Placement of new and resized cells only, and new wires for every net whose
# pins changed or moved
proc route_changes {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::masters_before $name]
        && [dict get $::masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set touched 0
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN} || [$net getWire] eq "NULL"} {
      continue
    }
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "eco: $touched nets to route again"
  global_route -end_incremental

  set drc_report $::layout_dir/reports/5_eco_drc.rpt
  set antenna_report $::layout_dir/reports/5_eco_antennas.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

  # Antennas
  # Nets within the margin of the rule are repaired too, as at the routing
  # stage: a net that the router's own check passed at a side-area ratio of
  # 400.00 failed sign-off's check, whose limit is 400. The repair returns the
  # diodes added so far, so the loop ends when a call adds none.
  set diodes 0
  for {set round 0} {$round < 3} {incr round} {
    set added [repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30]
    if {$added == $diodes} {
      break
    }
    set diodes $added
    check_placement
    detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
  }
  set antennas [check_antennas -report_file $antenna_report]
  puts "eco: $diodes antenna diodes, $antennas antenna violations"
}
route_changes

# Second padding pass
# The first pass reads arrivals from before any pad, and its pads came up to
# 0.4 ns short of the target on the extracted wires, which took the skew to
# 0.594 ns. The routed pads are extracted and each leaf still short by more
# than the smallest pad gets one more, against the same target.
extract_corners 5_padded
report_windows padded
snapshot
global_route -start_incremental
unset_dont_touch [get_cells clk_pad_*]
set pads_before $pad_count
set windows [leaf_windows]
dict for {leaf window} $windows {
  set leaf_target [expr {$leaf in $::macro_leaves ? $target - $macro_margin : $target}]
  pad_leaf $leaf/A [expr {$leaf_target - [lindex $window 1]}]
}
puts "eco: [expr {$pad_count - $pads_before}] padding buffers in the second pass"
set_dont_touch [get_cells clk_pad_*]
repair_timing -hold -hold_margin 0.05

# A hold buffer of this pass can sit at the far end of a long net from its
# load (release 1.3: a clkbuf_1 836 um from a bank's read data register, 3 ns
# of slew at ss), so any slew or load miss gets one more repair.
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  repair_design -slew_margin 30
}
route_changes

save_stage 5_eco

# Fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement
save_stage final
write_verilog $layout_dir/final.v

# Timing on the final wires
extract_corners 5_final
report_windows final
timing_report $layout_dir/reports/5_final_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $layout_dir/reports/5_final_checks.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $layout_dir/reports/5_final_checks.rpt
report_check_types -max_slew -max_capacitance -violators > $layout_dir/reports/5_final_limits.rpt
puts [exec cat $layout_dir/reports/5_final_limits.rpt]
