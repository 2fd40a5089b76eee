# ECO 1 on the routed release 1.0 database: netlist patch, scan and clock
# pins of the new registers, placement of the new cells only, incremental
# routing, repair of the new paths, fill

set flow_dir [file dirname [info script]]
set timing_corners {slow typical fast}
source $flow_dir/setup.tcl
read_db $::env(START_DB)
source $flow_dir/layers.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
source $::env(ECO_PATCH)
set reports $layout_dir/reports
file mkdir $reports

# Start state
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
proc physical_only {inst} {
  return [regexp {__(fill|decap|tapvpwrvgnd|diode)_} [[$inst getMaster] getName]]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {![physical_only $inst]} {
    dict set start_cells [$inst getName] 1
  }
}
snapshot
remove_fillers

# Start cells stay locked until the database is saved, since legalization
# and the antenna repair's diodes would otherwise push neighbours aside by a
# site
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# Helpers
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc load_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}
proc plain_buffer {inst} {
  return [regexp {__buf_[0-9]+$} [[$inst getMaster] getName]]
}

# The nets that carry one signal: the driver's net and those behind its
# plain buffers. A new load takes the one nearest to it.
proc tree_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [plain_buffer $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL" && [lsearch -exact $nets $next] < 0} {
          lappend nets $next
        }
      }
    }
  }
  return $nets
}
proc nearest_net {nets x y} {
  set best [lindex $nets 0]
  set best_distance ""
  foreach net $nets {
    set point [load_centre $net]
    if {$point eq ""} {
      continue
    }
    lassign $point net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# A net reference of the patch: {old INST PIN}, {port NAME}, {new NET},
# {newreg INST PIN}. Ports are taken behind their input buffer, which
# repair may have made a clkbuf.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {__(clk)?buf_[0-9]+$} [$master getName]]} {
      return [output_net [$iterm getInst]]
    }
  }
  error "eco: input port $name has no buffer to take a new load"
}
proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc old_net {name pin net_name kind input} {
  set inst [$::block findInst $name]
  if {$inst ne "NULL"} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      return $net
    }
  }
  set net [$::block findNet [db_name $net_name]]
  if {$net ne "NULL"} {
    return $net
  }

  # Repair replaced an inverter or buffer and renamed its output: take the
  # output of a cell of the same kind on the same input
  set input_net [$::block findNet [db_name $input]]
  if {$kind ne "other" && $input_net ne "NULL"} {
    set pattern [expr {$kind eq "inverter" ? {__(clk)?inv_[0-9]+$} : {__(clk)?buf_[0-9]+$}}]
    foreach iterm [$input_net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp $pattern [[$load getMaster] getName]]} {
        return [output_net $load]
      }
    }
  }
  error "eco: the net of $name/$pin ($net_name) is not in the start database"
}
proc source_net {ref} {
  lassign $ref kind name pin
  switch $kind {
    old {
      return [old_net {*}[lrange $ref 1 end]]
    }
    port {
      return [port_net $name]
    }
    new {
      return [new_net $name]
    }
    newreg {
      return [new_net "eco1_q_[regsub -all {[^A-Za-z0-9_]} $name _]_$pin"]
    }
  }
  error "eco: reference $ref not handled"
}

# New cells
# Gates get the synthesis cell, registers its scan twin. Every pin is
# connected now, to the driver's net, and loads move to the nearest net of a
# buffer tree once the cells have a place.
set new_cells {}
set pin_refs {}
foreach entry $patch_cells {
  lassign $entry name master_name pins
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  lappend new_cells $inst
  foreach {pin ref} $pins {
    lappend pin_refs [list $inst $pin $ref]
  }
}
set new_registers {}
foreach entry $patch_registers {
  lassign $entry name master_name pins
  set twin [scan_twin $master_name]
  set inst [odb::dbInst_create $block $twin [string map {[ \\[ ] \\]} $name]]
  lappend new_cells $inst
  lappend new_registers $inst
  foreach {pin ref} $pins {
    lappend pin_refs [list $inst $pin $ref]
  }
}
foreach item $pin_refs {
  lassign $item inst pin ref
  if {$pin eq "CLK" && [lsearch -exact $new_registers $inst] >= 0} {
    continue
  }
  set iterm [$inst findITerm $pin]
  $iterm connect [source_net $ref]
}
puts "eco: [llength $patch_cells] gates and [llength $patch_registers] registers added"

# Nets driven anew: the old driver leaves its net to the new cell, so the
# net keeps its loads and buffers
set removed {}
set removed_diodes {}
set dead_candidates {}
foreach entry $patch_redrives {
  lassign $entry old_ref ref
  set net [source_net $old_ref]
  set old_driver [driver_of $net]
  set source [source_net $ref]
  set new_driver [driver_of $source]
  set driver_pin ""
  foreach iterm [$new_driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq $source} {
      set driver_pin $iterm
    }
  }
  foreach iterm [$old_driver getITerms] {
    if {[$iterm getNet] eq $net} {
      $iterm disconnect
    }
  }
  $driver_pin disconnect
  $driver_pin connect $net
  foreach iterm [$source getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $source
  lappend dead_candidates $old_driver
}
foreach entry $patch_rewires {
  lassign $entry name pin ref
  set iterm [[find_inst $name] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [source_net $ref]
  set driver [driver_of $old_net]
  if {$driver ne ""} {
    lappend dead_candidates $driver
  }
}
puts "eco: [llength $patch_redrives] nets driven anew, [llength $patch_rewires] pins rewired"

# Dead gates
# A gate, buffer or diode whose outputs reach nothing is removed, and so in
# turn are the drivers of its inputs that it leaves without loads.
proc keeps_state {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {__(s?e?df|s?dl|sdlclkp|dlclkp|conb)} [$master getName]]}]
}
proc live_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
proc drop_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match *__diode_* [[$inst getMaster] getName]]} {
      lappend ::removed_diodes [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}
proc sweep {candidates} {
  while {[llength $candidates] > 0} {
    set inst [lindex $candidates end]
    set candidates [lrange $candidates 0 end-1]
    if {[catch {$inst getName} name] || [keeps_state $inst] || [physical_only $inst]} {
      continue
    }
    set live 0
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $net
        incr live [live_loads $net]
      } else {
        lappend inputs $net
      }
    }
    if {$live > 0} {
      continue
    }
    lappend ::removed $name
    odb::dbInst_destroy $inst
    foreach net $outputs {
      drop_net $net
    }
    foreach net [lsort -unique $inputs] {
      if {[live_loads $net] == 0} {
        set driver [driver_of $net]
        if {$driver ne ""} {
          lappend candidates $driver
        } elseif {[llength [$net getBTerms]] == 0} {
          drop_net $net
        }
      }
    }
  }
}
sweep $dead_candidates
puts "eco: [llength $removed] cells of the old cones removed"

# Places
# Each new cell starts at the mean of the start cells on its nets (nets of
# up to 24 pins, so trees do not pull it away) and of its new neighbours,
# and is then legalized with every start cell locked.
proc neighbours {inst} {
  set fixed {}
  set movable {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN} || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $::start_cells [$other_inst getName]]} {
        lappend fixed [centre $other_inst]
      } else {
        lappend movable $other_inst
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return [list $fixed $movable]
}
set core [$block getCoreArea]
set spot [dict create]
set links [dict create]
foreach inst $new_cells {
  lassign [neighbours $inst] fixed movable
  dict set links $inst [list $fixed $movable]
  dict set spot $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $new_cells {
    lassign [dict get $links $inst] fixed movable
    set points $fixed
    foreach other $movable {
      if {[dict exists $spot $other]} {
        lappend points [dict get $spot $other]
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set spot $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $new_cells {
  lassign [dict get $spot $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
proc place_new {} {
  detailed_placement
  check_placement
}
place_new

# Loads on buffer trees move to the tree's nearest net
proc move_to_trees {} {
  set moved 0
  foreach item $::pin_refs {
    lassign $item inst pin ref
    if {[lindex $ref 0] ni {old port} || $pin eq "CLK"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set nets {}
    foreach candidate [tree_nets [source_net $ref]] {
      if {[llength [$candidate getBTerms]] == 0} {
        lappend nets $candidate
      }
    }
    if {[llength $nets] < 2} {
      continue
    }
    lassign [centre $inst] x y
    set best [nearest_net $nets $x $y]
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  puts "eco: $moved loads moved to a nearer net of their tree"
}
move_to_trees

# Scan chains
# Each chain is traced from its scan_in port: a flop's scan input is reached
# from the previous flop's output through buffers and hold delay cells.
proc scan_flop {inst} {
  return [regexp {__se?df} [[$inst getMaster] getName]]
}
proc passes_scan {inst} {
  return [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]
}
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[passes_scan $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $found
}
proc trace_chains {} {
  set chains {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set flops {}
    set next [scan_loads [[$::block findBTerm "scan_in\[$chain\]"] getNet]]
    while {[llength $next] == 1} {
      set flop [lindex $next 0]
      lappend flops $flop
      if {[llength $flops] > 5000} {
        error "eco: chain $chain does not end"
      }
      set next [scan_loads [[$flop findITerm Q] getNet]]
    }
    if {[llength $next] > 1} {
      error "eco: chain $chain forks after [llength $flops] flops"
    }
    lappend chains $flops
  }
  return $chains
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# New flops go in as one run between the two neighbours of a chain that lie
# nearest to them, in nearest-neighbour order, on the chains of their clock
proc stitch {flops chain_list chains} {
  set x 0
  set y 0
  foreach flop $flops {
    lassign [centre $flop] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
  }
  set middle [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
  set best ""
  foreach chain $chain_list {
    set members [lindex $chains $chain]
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      set before [lindex $members $index]
      set after [lindex $members [expr {$index + 1}]]
      set cost [expr {[distance [centre $before] $middle] + [distance [centre $after] $middle]}]
      if {$best eq "" || $cost < $best} {
        set best $cost
        set link [list $chain $before $after]
      }
    }
  }
  lassign $link chain before after
  set order {}
  set left $flops
  set point [centre $before]
  while {[llength $left] > 0} {
    set nearest [lindex $left 0]
    foreach flop $left {
      if {[distance [centre $flop] $point] < [distance [centre $nearest] $point]} {
        set nearest $flop
      }
    }
    lappend order $nearest
    set left [lsearch -all -inline -not -exact $left $nearest]
    set point [centre $nearest]
  }
  set previous [[$before findITerm Q] getNet]
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::block "[$flop getName]_scan"]
      [$flop findITerm Q] connect $previous
    }
  }
  set scan_input [$after findITerm SCD]
  set old_net [$scan_input getNet]
  $scan_input disconnect
  $scan_input connect $previous
  set driver [driver_of $old_net]
  if {$driver ne "" && $driver ne $before} {
    sweep [list $driver]
  }
  puts "eco: [llength $flops] flops into chain $chain between [$before getName] and [$after getName]"
}

# Scan enable from the nearest scan flop of the start layout
set start_scan {}
foreach inst [$block getInsts] {
  if {[scan_flop $inst] && [dict exists $start_cells [$inst getName]]} {
    lappend start_scan [list $inst [centre $inst]]
  }
}
foreach flop $new_registers {
  set point [centre $flop]
  set nearest ""
  foreach entry $start_scan {
    lassign $entry inst inst_point
    set gap [distance $inst_point $point]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $inst
      set nearest_gap $gap
    }
  }
  [$flop findITerm SCE] connect [[$nearest findITerm SCE] getNet]
}

# Clock pins
# A clock net's source is the clock gate or port behind its buffers and
# inverters, with the number of inversions on the way. A new flop hangs on a
# net of its source, in phase, whose driver lies within reach and which has
# load to spare: no more sinks than the start layout's fullest net of the
# same driver cell. Where none has, the flop gets a copy of a driver on the
# same inputs, because the start cells around a full leaf are locked and a
# flop legalized beyond them stretches the leaf's wire (gate copies went
# from 120 to 186 ps of clock slew at tt).
set clock_sources [dict create]
proc clock_source {net} {
  if {[dict exists $::clock_sources $net]} {
    return [dict get $::clock_sources $net]
  }
  set start $net
  set parity 0
  set key ""
  set key_parity 0
  set port ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      if {$key eq ""} {
        set key [gate_base $driver]
        set key_parity $parity
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {__(clkinv|inv)_} $master]} {
      set parity [expr {1 - $parity}]
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {__(clkbuf|buf|clkdlybuf4s[0-9]+|dlygate4sd[0-9])_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$key eq ""} {
    set key $port
    set key_parity $parity
  }
  set result [list $key $key_parity $port]
  dict set ::clock_sources $start $result
  return $result
}
proc gate_base {gate} {
  set name [$gate getName]
  if {[regexp {^(.*)_[0-9]+$} $name -> base]} {
    set original [$::block findInst $base]
    if {$original ne "NULL" && [[$original findITerm GATE] getNet] eq [[$gate findITerm GATE] getNet]} {
      return $base
    }
  }
  return $name
}
set clock_nets [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] || ![regexp {__(s?e?df)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  dict lappend clock_nets $net $inst
}
set sink_limit [dict create]
dict for {net sinks} $clock_nets {
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {![dict exists $sink_limit $master] || [llength $sinks] > [dict get $sink_limit $master]} {
    dict set sink_limit $master [llength $sinks]
  }
}
dict for {master limit} $sink_limit {
  puts "eco: clock nets driven by $master carry at most $limit flops"
}

set clock_reach [expr {60 * $dbu}]
set clock_cells {}
proc clock_copy {net point} {
  set driver [driver_of $net]
  set name "eco1_clock_[llength $::clock_cells]"
  set copy [odb::dbInst_create $::block [$driver getMaster] $name]
  set output ""
  foreach iterm [$driver getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set output $pin
    } elseif {[$iterm getNet] ne "NULL"} {
      [$copy findITerm $pin] connect [$iterm getNet]
    }
  }
  set copy_net [odb::dbNet_create $::block "${name}_net"]
  $copy_net setSigType CLOCK
  [$copy findITerm $output] connect $copy_net
  set master [$driver getMaster]
  $copy setLocation [expr {int([lindex $point 0] - [$master getWidth] / 2)}] \
    [expr {int([lindex $point 1] - [$master getHeight] / 2)}]
  $copy setPlacementStatus PLACED
  lappend ::clock_cells $copy
  dict set ::clock_sources $copy_net [clock_source $net]
  dict set ::clock_nets $copy_net {}
  puts "eco: $name, a copy of [$driver getName] ([$master getName]), for the new flops"
  return $copy_net
}

set new_sinks [dict create]
set pclk_flops {}
set clk_flops {}
set waiting [dict create]
proc clock_nets_of {wanted} {
  set nets {}
  dict for {net sinks} $::clock_nets {
    lassign [clock_source $net] key parity port
    if {$key eq $wanted && $parity == 0} {
      lappend nets $net
    }
  }
  return $nets
}
proc hang {flop net} {
  [$flop findITerm CLK] connect $net
  dict incr ::new_sinks $net
  if {[lindex [clock_source $net] 2] eq "pclk"} {
    lappend ::pclk_flops $flop
  } else {
    lappend ::clk_flops $flop
  }
  puts [format "eco: %s clocked from %s (%d start sinks, %d new)" [$flop getName] [$net getName] \
    [llength [dict get $::clock_nets $net]] [dict get $::new_sinks $net]]
}
foreach item $pin_refs {
  lassign $item flop pin ref
  if {$pin ne "CLK" || [lsearch -exact $new_registers $flop] < 0} {
    continue
  }
  lassign $ref kind name
  if {$kind eq "old"} {
    set wanted [gate_base [find_inst $name]]
  } else {
    set wanted $name
  }
  set point [centre $flop]
  set best ""
  foreach net [clock_nets_of $wanted] {
    set driver [driver_of $net]
    set gap [distance [centre $driver] $point]
    set limit [dict get $sink_limit [[$driver getMaster] getName]]
    set taken [expr {[dict exists $new_sinks $net] ? [dict get $new_sinks $net] : 0}]
    if {[llength [dict get $clock_nets $net]] + $taken + 1 > $limit || $gap > $clock_reach} {
      continue
    }
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best ne ""} {
    hang $flop $best
  } else {
    dict lappend waiting $wanted $flop
  }
}

# Flops left without a net are grouped by distance, outliers first, at most
# eight to a group within reach of its first flop, and each group gets a copy
# of the driver nearest to its centre
proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
dict for {wanted flops} $waiting {
  set nets [clock_nets_of $wanted]
  if {[llength $nets] == 0} {
    error "eco: no clock net of $wanted in phase for [[lindex $flops 0] getName]"
  }
  while {[llength $flops] > 0} {
    set middle [centre_of $flops]
    set seed [lindex $flops 0]
    foreach flop $flops {
      if {[distance [centre $flop] $middle] > [distance [centre $seed] $middle]} {
        set seed $flop
      }
    }
    set others {}
    foreach flop $flops {
      if {$flop ne $seed} {
        lappend others [list $flop [distance [centre $flop] [centre $seed]]]
      }
    }
    set group [list $seed]
    foreach entry [lsort -real -index 1 $others] {
      if {[llength $group] >= 8 || [lindex $entry 1] > $clock_reach} {
        break
      }
      lappend group [lindex $entry 0]
    }
    set point [centre_of $group]
    set nearest ""
    foreach net $nets {
      if {[lsearch -exact $clock_cells [driver_of $net]] >= 0} {
        continue
      }
      set gap [distance [centre [driver_of $net]] $point]
      if {$nearest eq "" || $gap < $nearest_gap} {
        set nearest $net
        set nearest_gap $gap
      }
    }
    set copy_net [clock_copy $nearest $point]
    foreach flop $group {
      hang $flop $copy_net
      set flops [lsearch -all -inline -not -exact $flops $flop]
    }
  }
}

# New clock cells sit among their flops
foreach copy $clock_cells {
  lassign [load_centre [output_net $copy]] x y
  set master [$copy getMaster]
  $copy setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
}
place_new
move_to_trees

set chains [trace_chains]
stitch $pclk_flops {7} $chains
stitch $clk_flops {0 1 2 3 4 5 6} $chains
place_new

# Routing of the changed nets
# Start cells are locked while new and resized cells are legalized, and
# every net whose pins changed or moved loses its wires and is routed again.
proc route_changes {tag} {
  place_new
  set touched 0
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
      continue
    }
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "eco: $touched nets to route again"
  global_route -end_incremental
  set drc_report $::reports/${tag}_drc.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

  # Antennas
  # As in the post-route round of the layout, nets within the margin of the
  # rule are repaired too, until a round adds no diode.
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
  set antennas [check_antennas -report_file $::reports/${tag}_antennas.rpt]
  puts "eco: $diodes antenna diodes, $antennas antenna violations"
}
route_changes eco1_patch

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

# Repair of the new paths on extracted wires
# The start cells keep their sizes, so repair can only buffer and size the
# new cells. Since the start layout met timing on these wires, what repair
# finds lies on the paths that the ECO changed. The route and its antenna
# diodes can move a new net's slew again (0.90 ns against 0.75 behind one
# diode), so rounds of extraction, repair and routing repeat until the
# limits and slacks hold, three at most.
set start_instances {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    lappend start_instances [sta::db_inst_to_sta $inst]
  }
}
proc limit_violations {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set count 0
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[string match *VIOLATED* $line]} {
      incr count
    }
  }
  close $channel
  return $count
}
for {set round 1} {$round <= 3} {incr round} {
  extract_corners eco1_round$round
  timing_report $reports/eco1_round${round}_timing.rpt
  set violations [limit_violations $reports/eco1_round${round}_limits.rpt]
  set negative 0
  foreach corner $timing_corners {
    if {[sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < 0} {
      incr negative
    }
  }
  puts "eco: round $round, $violations slew or capacitance violations, $negative corners with negative slack"
  if {$round > 1 && $violations == 0 && $negative == 0} {
    break
  }
  snapshot
  global_route -start_incremental
  set_dont_touch $start_instances
  repair_design -slew_margin 30
  repair_timing -setup
  repair_timing -hold -hold_margin 0.05
  unset_dont_touch $start_instances
  route_changes eco1_round$round
}

# Fill
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement
save_stage final
write_verilog $layout_dir/final.v

# Records: chains, removed cells and new clock sinks, counts
set chains [trace_chains]
set report [open $reports/chains.rpt w]
puts $report [format "%-6s %-7s %-6s %-40s %s" chain clock flops first last]
for {set chain 0} {$chain < 8} {incr chain} {
  set members [lindex $chains $chain]
  puts $report [format "%-6d %-7s %-6d %-40s %s" $chain [expr {$chain == 7 ? "pclk" : "clk"}] [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
puts [exec cat $reports/chains.rpt]
set report [open $reports/frozen_except.txt w]
foreach name [lsort -unique $removed] {
  puts $report "removed [string map {\\ {}} $name]"
}
foreach flop $new_registers {
  puts $report "sink [string map {\\ {}} [$flop getName]]"
}
foreach copy $clock_cells {
  puts $report "clock [$copy getName]"
}
close $report
set added 0
foreach inst [$block getInsts] {
  if {![physical_only $inst] && ![dict exists $start_cells [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, [llength [lsort -unique $removed]] removed"

# Timing on the final wires
extract_corners eco1_final
timing_report $reports/eco1_final_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/eco1_final_checks.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $reports/eco1_final_checks.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco1_final_limits.rpt
puts [exec cat $reports/eco1_final_limits.rpt]
