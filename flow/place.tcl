# Placement: global, scan stitching, clock sinks to the trunk, repair, detailed

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
load_stage 1_trunk
source $flow_dir/layers.tcl
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

# The kit's npc.2 fails where conb_1 or and2_0 abuts some cells (o21ai_0,
# buf_1, and3_1). Mirrored cells swap their sides, so every stage that
# legalizes keeps a site free on both sides of either.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1

# Global placement
source $flow_dir/fanout_trees.tcl
set held [wide_nets]
foreach net $held {
  $net setDoNotTouch 1
}
# A layout can ask for a lower target density (PLACE_DENSITY), which leaves
# more of the channels between the banks to the bank buses.
global_placement -timing_driven -density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.6}]

# Scan chains and trees
source $flow_dir/scan_chains.tcl
foreach net $held {
  $net setDoNotTouch 0
  buffer_tree $net
}

# Macro clock gates
# A gate that clocks an SRAM pin is placed just outside the halo, level with
# that pin, so that the gated net is a short stub and the gate's own leaf
# sits beside it.
set halo_reach [expr {12 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set macro_pin ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin $iterm
    }
  }
  if {$macro_pin eq ""} {
    continue
  }
  set pin [$macro_pin getBBox]
  set macro [[$macro_pin getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set sides [list \
    [expr {$x - [$macro xMin]}] [list [expr {[$macro xMin] - $halo_reach - [[$inst getMaster] getWidth]}] $y] \
    [expr {[$macro xMax] - $x}] [list [expr {[$macro xMax] + $halo_reach}] $y] \
    [expr {$y - [$macro yMin]}] [list $x [expr {[$macro yMin] - $halo_reach - [[$inst getMaster] getHeight]}]] \
    [expr {[$macro yMax] - $y}] [list $x [expr {[$macro yMax] + $halo_reach}]]]
  set nearest ""
  foreach {distance point} $sides {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set location $point
    }
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  puts [format "place: %s beside %s/%s" [$inst getName] [[$macro_pin getInst] getName] [[$macro_pin getMTerm] getName]]
}

# Clock sinks to the nearest trunk tap
# A sink hangs on the front net of its tap, which is in phase with clk, until
# the clock tree stage puts a leaf inverter between it and the tap's own net,
# which carries the inverted clock.
set taps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clk_tap_* $name] && ![string match *_a $name]} {
    set box [$inst getBBox]
    lappend taps [list [[$inst findITerm A] getNet] $inst \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set clk_net [[$block findBTerm clk] getNet]
set tap_loads [dict create]
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {[string match clk_trunk_* [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach entry $taps {
    lassign $entry net tap tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect $best
  dict incr tap_loads [$best getName]
}
dict for {name count} $tap_loads {
  puts "place: $count clock sinks on $name"
}

# Taps that got no sink are taken out, with their front cell
foreach entry $taps {
  lassign $entry front_net tap
  if {[dict exists $tap_loads [$front_net getName]]} {
    continue
  }
  set name [$tap getName]
  set tap_net [[$tap findITerm Y] getNet]
  puts "place: $name has no sink and is removed"
  $tap setDoNotTouch 0
  odb::dbInst_destroy $tap
  odb::dbNet_destroy $tap_net
  set front [$block findInst ${name}_a]
  if {[llength [$front_net getITerms]] == 1 && $front ne "NULL"} {
    $front setDoNotTouch 0
    odb::dbInst_destroy $front
    odb::dbNet_destroy $front_net
  }
}

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
source $flow_dir/path_report.tcl

report_design_area
save_stage 2_place
write_verilog $layout_dir/2_place.v
