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

# Tap of a clock pin, back through the tree, the gates and the padding
set tap_cache [dict create]
proc tap_of {net} {
  set start [$net getName]
  if {[dict exists $::tap_cache $start]} {
    return [dict get $::tap_cache $start]
  }
  set tap ""
  for {set depth 0} {$depth < 40 && $tap eq ""} {incr depth} {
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

# Earliest and latest clk arrival at the slow corner, by tap. With flops set,
# a tap's window counts its flops only, or its SRAM pins if it has no flop,
# and ::macro_taps lists the taps of the second kind.
proc tap_windows {{flops 0}} {
  set ::tap_cache [dict create]
  set ::macro_taps {}
  set windows [dict create]
  set macro_windows [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set tap [tap_of [$iterm getNet]]
    if {$flops && [[[$iterm getInst] getMaster] isBlock]} {
      set window_set macro_windows
    } else {
      set window_set windows
    }
    if {![dict exists [set $window_set] $tap]} {
      dict set $window_set $tap [list $arrival $arrival]
    }
    lassign [dict get [set $window_set] $tap] early late
    dict set $window_set $tap [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}]]
  }
  dict for {tap window} $macro_windows {
    if {![dict exists $windows $tap]} {
      dict set windows $tap $window
      lappend ::macro_taps $tap
    }
  }
  return $windows
}

proc report_windows {label} {
  dict for {tap window} [tap_windows] {
    puts [format "eco: %-8s tap %-12s %.3f to %.3f ns" $label $tap {*}$window]
  }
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
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
global_route -start_incremental

# Tap padding on extracted wires
# The pads of the tree stage were set on placement estimates and missed by up
# to 0.4 ns on the extracted wires. Every pad is taken out and the taps are
# padded again to the latest tap. The pad nets are a few microns long, so the
# nets that change keep their pin loads only until the final extraction.
report_windows routed
set pads [get_cells -quiet clk_pad_*]
if {[llength $pads] > 0} {
  unset_dont_touch $pads
  foreach tap_inst [$block getInsts] {
    if {[string match clk_tap_* [$tap_inst getName]]} {
      $tap_inst setDoNotTouch 0
    }
  }
  remove_buffers {*}[lmap pad $pads {get_full_name $pad}]
}
report_windows unpadded

# Pads go in at the front of a pin's chain, so that the last pad keeps its
# load. The gains were measured on extracted wires at the slow corner: a pad
# in front of a clkinv_16 input is slower than one that drives a pad or a
# 7 fF SRAM pin. A pad is added only where it does not overshoot, because an
# overshoot on any tap raises the insertion delay.
set pad_gains {
  sink {{1.16 sky130_fd_sc_hd__clkdlybuf4s50_2} {0.59 sky130_fd_sc_hd__clkdlybuf4s15_2} {0.41 sky130_fd_sc_hd__clkbuf_2}}
  chain {{0.95 sky130_fd_sc_hd__clkdlybuf4s50_2} {0.41 sky130_fd_sc_hd__clkdlybuf4s15_2} {0.22 sky130_fd_sc_hd__clkbuf_2}}
}
set pad_count 0
proc pad_pin {pin gap label {kind sink}} {
  set front [sta::sta_to_db_pin [get_pins $pin]]
  while 1 {
    set driver ""
    foreach iterm [[$front getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clk_pad_* [$driver getName]]} {
      break
    }
    set front [$driver findITerm A]
    set kind chain
  }
  foreach entry [dict get $::pad_gains $kind] {
    lassign $entry gain master
    if {$gain <= $gap} {
      set name clk_pad_${label}_[incr ::pad_count]
      set load [get_pins [[$front getInst] getName]/[[$front getMTerm] getName]]
      insert_buffer -load_pins $load -buffer_cell $master -buffer_name $name -net_name ${name}_net
      return 1
    }
  }
  return 0
}

# Taps are padded by their flops. A tap that clocks only SRAMs is padded as
# the SRAM pins below are.
set macro_margin 0.25
set windows [tap_windows 1]
set target [tcl::mathfunc::max {*}[lmap window [dict values $windows] {lindex $window 1}]]
puts [format "eco: padding target %.3f ns" $target]
for {set round 0} {$round < 12} {incr round} {
  set padded 0
  dict for {tap window} $windows {
    if {$tap ne "port"} {
      set tap_target [expr {$tap in $::macro_taps ? $target - $macro_margin : $target}]
      incr padded [pad_pin clk_tap_$tap/A [expr {$tap_target - [lindex $window 1]}] $tap]
    }
  }
  if {$padded == 0} {
    break
  }
  set windows [tap_windows 1]
}

# Early macro clock pins
# The SRAM clock pins hang near the root of their tap's tree and come up to
# 0.6 ns before the registers, so each gets pads of its own up to 0.25 ns
# short of the target. That keeps them inside the registers' window for the
# skew without setting the insertion delay.
for {set round 0} {$round < 8} {incr round} {
  set padded 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set gap [expr {$target - $macro_margin - [get_property $pin arrival_max_rise]}]
    if {$gap > 0.17} {
      set label [string map {\\ {} [ {} ] {} . _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
      incr padded [pad_pin [get_full_name $pin] $gap $label chain]
    }
  }
  if {$padded == 0} {
    break
  }
}
puts "eco: $pad_count padding buffers"
report_windows padded
set_dont_touch [get_cells clk_pad_*]
foreach tap_inst [$block getInsts] {
  if {[string match clk_tap_* [$tap_inst getName]]} {
    $tap_inst setDoNotTouch 1
  }
}

# Repair
# The router's timer reads the far-end slew of a long RC net at about half of
# what sign-off reads (0.58 against 1.06 ns behind antbuf18168), so the slew
# limit gets the same 30% margin as at global route.
repair_design -slew_margin 30
repair_timing -setup
repair_timing -hold -hold_margin 0.05
timing_report $layout_dir/reports/5_eco_repaired_timing.rpt

# Placement of new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of every net whose pins changed or moved
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN} || [$net getWire] eq "NULL"} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: $touched nets to route again"
global_route -end_incremental

# Detailed route and antennas
detailed_route -output_drc $layout_dir/reports/5_eco_drc.rpt \
  -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set antennas [check_antennas -report_file $layout_dir/reports/5_eco_antennas.rpt]
for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  check_placement
  detailed_route -output_drc $layout_dir/reports/5_eco_drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
  set antennas [check_antennas -report_file $layout_dir/reports/5_eco_antennas.rpt]
}
puts "eco: $antennas antenna violations"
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
