# Scan flops: every flop swapped for its scan twin, scan_en on every SCE

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
load_stage 1_floorplan
source $flow_dir/layers.tcl

set block [ord::get_db_block]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

set scan_enable [port_net scan_en]

# Swap
# The twin has two more pins, so the instance is made anew under the same
# name. SCD stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped"

# Clock gates
# The clock gates come from the kit layer and must be open in test mode, so
# each SCE has to follow test_mode through buffers or inverter pairs.
proc follows_port {net port} {
  set inversions 0
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {__(clk)?(buf|inv)_} [[$driver getMaster] getName] -> clock kind]} {
      return 0
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Every gate in front of registers must pass the clock in shift. A gate in
# front of SRAM clock pins alone follows its port enable in every mode, as the
# specification says, and is counted apart.
proc clocks_only_macros {inst} {
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}

set gates 0
set macro_gates 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  if {[clocks_only_macros $inst]} {
    incr macro_gates
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL" || ![follows_port $net test_mode]} {
    error "scan: clock gate [$inst getName] is not opened by test_mode"
  }
  incr gates
}
puts "scan: $gates clock gates open in test mode, $macro_gates in front of SRAM clock pins only"

global_connect
report_design_area
save_stage 1_scan
