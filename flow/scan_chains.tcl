# Scan chains stitched by location: seven balanced chains on clk, one on pclk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clk_chains 7
set band_height 40.0

proc chain_port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Clock root of a net: back through clock gates, buffers and inverters
set root_cache [dict create]
proc clock_root {net} {
  set start $net
  if {[dict exists $::root_cache $start]} {
    return [dict get $::root_cache $start]
  }
  set root ""
  for {set depth 0} {$depth < 64 && $root eq ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      set root [$bterm getName]
    }
    if {$root ne ""} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match *__sdlclkp_* $master] || [string match *__dlclkp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  dict set ::root_cache $start $root
  return $root
}

# Scan flops by clock
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {__se?df} $master]} {
    continue
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    error "scan chains: [$inst getName] is clocked on the falling edge and would need a lockup latch"
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    error "scan chains: [$inst getName] is clocked from '$root'"
  }
  set box [$inst getBBox]
  dict lappend flops $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Serpentine order over horizontal bands
proc serpentine {entries} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set band [expr {int(floor($y / $::band_height))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A chain must not end on the first stage of a synchronizer, whose input
# comes from the other clock or from a reset pin.
proc first_stage {inst} {
  return [regexp {(^|\.)u_stage1$} [string map {\\ {}} [$inst getName]]]
}

# A flop that the reset clears, so that scan_out is known after reset in
# functional mode. A datapath flop at the end leaves the port unknown.
proc cleared_by_reset {inst} {
  if {[first_stage $inst]} {
    return 0
  }
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match *__conb_* [[[$other getInst] getMaster] getName]]} {
        return 0
      }
    }
    return 1
  }
  return 0
}

# The flop of the chain that the reset clears and that lies nearest its last
# flop moves to the end.
proc end_on_reset {chain} {
  lassign [[lindex $chain end] getLocation] x0 y0
  set best -1
  for {set k 0} {$k < [llength $chain]} {incr k} {
    set inst [lindex $chain $k]
    if {![cleared_by_reset $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $k
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "scan chains: no flop that the reset clears in a chain ending on [[lindex $chain end] getName]"
  }
  return [linsert [lreplace $chain $best $best] end [lindex $chain $best]]
}

set chains {}
set clk_order [serpentine [dict get $flops clk]]
set total [llength $clk_order]
for {set i 0} {$i < $clk_chains} {incr i} {
  set first [expr {$i * $total / $clk_chains}]
  set last [expr {($i + 1) * $total / $clk_chains - 1}]
  lappend chains [lrange $clk_order $first $last]
}
lappend chains [serpentine [dict get $flops pclk]]

# Stitch
set report [open $layout_dir/reports/2_place_chains.rpt w]
puts $report [format "%-6s %-5s %7s  %-40s %s" chain clock flops first last]
for {set i 0} {$i < [llength $chains]} {incr i} {
  set chain [lindex $chains $i]
  if {[llength $chain] < 2} {
    error "scan chains: chain $i is empty"
  }
  set chain [end_on_reset $chain]
  set previous [chain_port_net scan_in\[$i\]]
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $previous
    }
  }

  # The port was tied low until now. Its tie logic goes once nothing else uses it.
  set port [$block findBTerm scan_out\[$i\]]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set input [$driver getFirstInput]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $next
  }

  set clock [expr {$i < $clk_chains ? "clk" : "pclk"}]
  puts $report [format "%-6d %-5s %7d  %-40s %s" $i $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report
puts [exec cat $layout_dir/reports/2_place_chains.rpt]

