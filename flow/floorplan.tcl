# Floorplan: outline, macros, keep-outs, pins, taps and power grid

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc to_dbu {value} {
  return [expr {int(round($value * $::dbu))}]
}

# Cell, scan and macro areas of the netlist
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    incr flop_count
    set twin_area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

# Core area
# Utilization counts cells, taps and macros over the core. The swap to scan
# flops is counted exactly, and taps as one per two tap distances of free row.
# Repair, the fanout trees and the leaf clock trees are taken as a fifth of the
# synthesized cell area: placement added 18% on the first netlist.
set utilization 0.45
set repair_growth 0.20
set tap_master [$db findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tap_distance 14
foreach lib [$db getLibs] {
  set site [$lib findSite unithd]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set tap_share [expr {[um [$tap_master getWidth]] * [um [$tap_master getHeight]] / ($row_height * 2 * $tap_distance)}]
set placed_area [expr {$cell_area * (1 + $repair_growth) + $scan_growth}]
set core_area [expr {($placed_area + $macro_area * (1 - $tap_share)) / ($utilization - $tap_share)}]

# Outline at 3:2
# A later release that must stay a drop-in replacement gives the rows and
# sites of the outline it keeps.
set core_rows [expr {int(round(sqrt($core_area / 1.5) / $row_height))}]
set core_sites [expr {int(round(1.5 * $core_rows * $row_height / $site_width))}]
if {[info exists ::env(CORE_ROWS)]} {
  set core_rows $::env(CORE_ROWS)
  set core_sites $::env(CORE_SITES)
}
set margin_y [expr {4 * $row_height}]
set margin_x [expr {24 * $site_width}]
initialize_floorplan -site unithd -rows $core_rows -sites $core_sites \
  -core_space [list $margin_y $margin_y $margin_x $margin_x]
source $platform_dir/make_tracks.tcl
source $flow_dir/layers.tcl

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]
set die [$block getDieArea]
puts [format "floorplan: cells %.0f um2 (%d flops, scan %+.0f um2), macros %.0f um2" \
  $cell_area $flop_count $scan_growth $macro_area]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" \
  [um [$die dx]] [um [$die dy]] $core_w $core_h]

# Banks and list
set banks {}
set list_macro ""
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    if {![regexp {g_bank\\?\[([0-7])\\?\]} [$inst getName] -> bank]} {
      error "floorplan: cannot tell the bank number of [$inst getName]"
    }
    lappend banks [list $bank $inst]
  } elseif {$master_name eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    set list_macro $inst
  }
}
if {[llength $banks] != 8 || $list_macro eq ""} {
  error "floorplan: expected eight banks and one list macro"
}
set bank_master [$db findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set bank_w [um [$bank_master getWidth]]
set bank_h [um [$bank_master getHeight]]

# Channels
# The five horizontal channels share what the four-bank stack leaves of the
# core height, 75 parts for the southern one and 85 for each other. SRAM top
# edges go 0.8 um above a multiple of 6.9 um: columns of these SRAMs routed so
# and overflowed at other offsets.
set channel_weights {75 85 85 85 85}
set channel_sum [tcl::mathop::+ {*}$channel_weights]
set stack_spare [expr {$core_h - 4 * $bank_h}]
set route_grid 6.9
set top_offset 0.8
proc snap_top {y height} {
  set top [expr {$y + $height}]
  set top [expr {round(($top - $::top_offset) / $::route_grid) * $::route_grid + $::top_offset}]
  return [expr {round(($top - $height) * $::dbu) / double($::dbu)}]
}
proc snap_x {x} {
  set pitch 0.92
  return [expr {round($x / $pitch) * $pitch}]
}

set row_y {}
set y $core_y0
for {set row 0} {$row < 4} {incr row} {
  set y [expr {$y + $stack_spare * [lindex $channel_weights $row] / $channel_sum}]
  lappend row_y [snap_top $y $bank_h]
  set y [expr {$y + $bank_h}]
}

set east_strip 100.0
set central_channel 300.0
set east_x [snap_x [expr {$core_x1 - $east_strip - $bank_w}]]
set west_x [snap_x [expr {$east_x - $central_channel - $bank_w}]]

# Bank placement
# Bank {channel, parity, half}: the channel picks the column, and each half's
# two parities face each other across a read channel. The west column is R0 and
# MX by row, the east column MY and R180, so both read ports face the central
# channel.
set column_orients {{R0 MX R0 MX} {MY R180 MY R180}}
foreach entry $banks {
  lassign $entry bank inst
  set channel [expr {($bank >> 2) & 1}]
  set parity [expr {($bank >> 1) & 1}]
  set half [expr {$bank & 1}]
  set row [expr {2 * $half + $parity}]
  set x [expr {$channel ? $east_x : $west_x}]
  set orient [lindex $column_orients $channel $row]
  place_macro -macro_name [$inst getName] -location [list $x [lindex $row_y $row]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: bank %d %s at %.2f %.2f %s" $bank [$inst getName] $x [lindex $row_y $row] $orient]
}

# List placement, in the west region's eastern half
set list_w [um [[$list_macro getMaster] getWidth]]
set list_h [um [[$list_macro getMaster] getHeight]]
set list_gap 250.0
set list_x [snap_x [expr {$west_x - $list_gap - $list_w}]]
set list_y [snap_top [expr {$core_y0 + ($core_h - $list_h) / 2}] $list_h]
place_macro -macro_name [$list_macro getName] -location [list $list_x $list_y] -orientation R0 -exact
$list_macro setPlacementStatus FIRM
puts [format "floorplan: list %s at %.2f %.2f R0" [$list_macro getName] $list_x $list_y]

set channel_edges [list $core_y0]
foreach y $row_y {
  lappend channel_edges $y [expr {$y + $bank_h}]
}
lappend channel_edges $core_y1
for {set k 0} {$k < 5} {incr k} {
  puts [format "floorplan: channel %d is %.2f um" $k \
    [expr {[lindex $channel_edges [expr {2 * $k + 1}]] - [lindex $channel_edges [expr {2 * $k}]]}]]
}
puts [format "floorplan: west region %.2f um, central channel %.2f um, east strip %.2f um" \
  [expr {$west_x - $core_x0}] [expr {$east_x - $west_x - $bank_w}] [expr {$core_x1 - $east_x - $bank_w}]]

# Halos
set halo 10.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [to_dbu $halo]}] [expr {[$box yMin] - [to_dbu $halo]}] \
    [expr {[$box xMax] + [to_dbu $halo]}] [expr {[$box yMax] + [to_dbu $halo]}]
}

# Channel mouths
# Soft blockages keep the global placer out of the channel ends, where the bank
# buses turn into the central channel and the regions beside the stack. The
# legalizer and repair may still use them.
set mouth 60.0
for {set k 0} {$k < 5} {incr k} {
  set y0 [expr {[lindex $channel_edges [expr {2 * $k}]] + ($k > 0 ? $halo : 0)}]
  set y1 [expr {[lindex $channel_edges [expr {2 * $k + 1}]] - ($k < 4 ? $halo : 0)}]
  foreach x [list $west_x $east_x] {
    foreach {x0 x1} [list $x [expr {$x + $mouth}] [expr {$x + $bank_w - $mouth}] [expr {$x + $bank_w}]] {
      set blockage [odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
      $blockage setSoft
    }
  }
}

# Pins
# A drop-in replacement copies every signal pin of the layout it replaces,
# shape and place, from that layout's DEF.
proc copy_pins {def_file} {
  set text [read [open $def_file]]
  regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins
  set tech [[ord::get_db] getTech]
  set count 0
  foreach entry [split [string map {"\n    - " "\x01"} $pins] "\x01"] {
    if {![regexp {^(\S+) \+ NET} $entry -> name] || [string match *SPECIAL* $entry]} {
      continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
      $entry -> layer x0 y0 x1 y1 status x y]} {
      error "floorplan: cannot read pin $name in $def_file"
    }
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: $def_file has pin $name, which the netlist lacks"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
    incr count
  }
  set signals [llength [lsearch -all -inline -not -regexp [lmap bterm [$::block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
  if {$count != $signals} {
    error "floorplan: $count pins copied from $def_file for $signals signal ports"
  }
  puts "floorplan: $count pins copied from $def_file"
}

if {[info exists ::env(PINS_DEF)]} {
  copy_pins $::env(PINS_DEF)
} else {
  # The clock enters at the southwest corner, level with the southern channel.
  set die_x0 [um [$die xMin]]
  set trunk_y [expr {$core_y0 + [lindex $channel_weights 0] * $stack_spare / $channel_sum / 2}]
  place_pin -pin_name clk -layer met3 -location [list $die_x0 $trunk_y] -force_to_die_boundary

  set south_end [expr {$core_y0 + 0.4 * $core_h}]
  set west_half [expr {$core_y0 + 0.5 * $core_h}]
  set_io_pin_constraint -pin_names [concat rst_n [get_ports s_axis_*]] \
    -region left:[expr {$trunk_y + 10}]-$west_half
  set_io_pin_constraint -pin_names irq -region right:$core_y0-[expr {$core_y0 + 30}]
  set_io_pin_constraint -pin_names [get_ports m_axis_*] -region right:[expr {$core_y0 + 30}]-$south_end
  set_io_pin_constraint -pin_names [concat pclk presetn [get_ports apb_*]] -region top:$core_x0-$west_x
  set_io_pin_constraint -pin_names [concat test_mode [get_ports scan_*]] -region top:$west_x-$core_x1
  place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20
}

# Taps
# Rows are cut around the halos, and pieces under 14 um are dropped because
# they would get no tap.
tapcell -distance $tap_distance -tapcell_master [$tap_master getName] \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

set tap_count 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    incr tap_count
  }
}
puts [format "floorplan: %d taps, %.0f um2 (estimate %.0f um2)" $tap_count \
  [expr {$tap_count * [um [$tap_master getWidth]] * [um [$tap_master getHeight]]}] \
  [expr {($core_area - $macro_area) * $tap_share}]]

source $flow_dir/pdn.tcl

report_design_area
save_stage 1_floorplan
