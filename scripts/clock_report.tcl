# Clock insertion delay and skew at ss_100C_1v60 over every flop and macro clock pin

set layout_dir $::env(LAYOUT_DIR)
set db_file [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$layout_dir/3_cts.odb"}]
set max_insertion [expr {[info exists ::env(MAX_INSERTION)] ? $::env(MAX_INSERTION) : 3.5}]
set max_skew [expr {[info exists ::env(MAX_SKEW)] ? $::env(MAX_SKEW) : 0.6}]

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $layout_dir/views/*.lib] {
  read_liberty $lib
}
# The database, not its DEF, is read, as the layout flow and sign-off do. The
# DEF read back gave clock arrivals up to 0.1 ns earlier on the same layout.
read_db $db_file
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# Routed wires are extracted with the kit's max rules, as sign-off does at
# this corner, unless a SPEF file is given. The extraction reaches the timer
# only through a SPEF file.
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
} elseif {$routed} {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
  set spef_file $layout_dir/reports/clocks_[file rootname [file tail $db_file]].spef
  write_spef $spef_file
  read_spef $spef_file
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
} else {
  estimate_parasitics -placement
}
puts "parasitics: [expr {$routed ? "extracted" : "placement estimate"}] from [file tail $db_file]"

# Clock network: every net from a clock port to a register clock pin, back
# through buffers, inverters, clock gates and padding
set db_block [ord::get_db_block]
set clock_nets [dict create]
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    lappend path [list $net $driver]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst getFirstInput] getNet]
    }
  }
  return $path
}
foreach pin [all_registers -clock_pins] {
  foreach step [clock_path [sta::sta_to_db_pin $pin]] {
    lassign $step net driver
    if {$driver ne ""} {
      dict set clock_nets [$net getName] "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
  }
}

# Extracted wires must reach every clock net. Drivers without parasitics are
# allowed only off the clock network, where they are unused outputs and tie
# cells that have no wire.
if {$routed} {
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "FAIL: the parasitic annotation report could not be read"
    exit 1
  }
  set listed [regexp -all -inline -line {^ (\S+)$} $annotation]
  set listed [lmap {line name} $listed {set name}]
  if {[llength $listed] != $unannotated} {
    puts "FAIL: $unannotated unannotated drivers reported, [llength $listed] listed"
    exit 1
  }
  set clock_drivers [dict values $clock_nets]
  set missing [lmap name $listed {expr {[lsearch -exact $clock_drivers $name] >= 0 ? $name : [continue]}}]
  puts "parasitics: [dict size $clock_nets] clock nets, [llength $missing] without parasitics;\
    $unannotated unannotated drivers in all, off the clock network"
  if {[llength $missing]} {
    puts "FAIL: clock nets without parasitics: [join [lrange $missing 0 9] { }]"
    exit 1
  }
}

# Stages from the clock port to one clock pin: cell, fanout, load, slew and
# arrival at each driver's output, on the edge that reaches the pin rising
proc stage_table {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set rows {}
  set edge rise
  foreach step [clock_path $iterm] {
    lassign $step net driver
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set name "[$inst getName]/[[$driver getMTerm] getName]"
    set sta_pin [get_pins $name]
    sta::with_output_to_variable net_report { report_net -digits 3 [$net getName] }
    set load ""
    regexp {Total capacitance: *([0-9.]+)} $net_report -> load
    set sinks [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? 1 : [continue]}}]]
    set master [[$inst getMaster] getName]
    lappend rows [format "       %-44s %-26s %4d %7s %7.3f %8.3f" [$inst getName] \
      [string map {sky130_fd_sc_hd__ {}} $master] $sinks $load \
      [get_property $sta_pin slew_max] [get_property $sta_pin arrival_max_$edge]]
    if {[string match *inv* $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
  }
  puts [format "       %-44s %-26s %4s %7s %7s %8s" stage cell sinks load_pf slew_ns late_ns]
  foreach row [lreverse $rows] {
    puts $row
  }
}

# Arrivals are the late rising edge with the SDC's derates, counted from the
# clock port and so including its driving cell.
set failures 0
puts [format "%-6s %6s %6s %9s %9s %9s %9s %8s  %s" clock flops macros early_ns mean_ns latest_ns skew_ns slew_ns result]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops 0
  set macros 0
  set arrivals {}
  set slew 0.0
  set earliest ""
  set latest ""
  set macro_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} {
      continue
    }
    set master [$db findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {[$master isBlock]} {
      incr macros
      lappend macro_pins [list $arrival [get_full_name $pin]]
    } else {
      incr flops
    }
    lappend arrivals $arrival
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  if {[llength $arrivals] == 0} {
    puts "FAIL $name: no clock pin is reached"
    incr failures
    continue
  }
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set problems {}
  if {$insertion > $max_insertion} {
    lappend problems "insertion over $max_insertion ns"
  }
  if {$skew > $max_skew} {
    lappend problems "skew over $max_skew ns"
  }
  set result [expr {[llength $problems] ? "FAIL [join $problems {, }]" : "PASS"}]
  puts [format "%-6s %6d %6d %9.3f %9.3f %9.3f %9.3f %8.3f  %s" $name $flops $macros \
    [lindex $earliest 0] $mean $insertion $skew $slew $result]
  puts "       earliest [lindex $earliest 1]"
  puts "       latest   [lindex $latest 1]"
  stage_table [get_pins [lindex $latest 1]]

  # Macro clock pins, latest first, with the cell that drives each
  if {[llength $macro_pins]} {
    puts [format "       %-44s %-28s %8s" "macro pin" "driven by" late_ns]
  }
  foreach entry [lsort -real -decreasing -index 0 $macro_pins] {
    lassign $entry arrival pin
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    set driver_cell [expr {$driver eq "" ? "-" : [get_property [get_cells -of_objects $driver] ref_name]}]
    puts [format "       %-44s %-28s %8.3f" $pin [string map {sky130_fd_sc_hd__ ""} $driver_cell] $arrival]
  }
  if {[llength $problems]} {
    incr failures
  }
}

puts "[expr {$failures ? "FAIL" : "PASS"}]: insertion at most $max_insertion ns, skew at most $max_skew ns, $failures clocks failed"
if {$failures} {
  exit 1
}
