# Floorplan and scan check of a placed layout and of the flow's settings

set layout_dir $::env(LAYOUT_DIR)
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$layout_dir/2_place.def"}]
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $layout_dir/views/*.lef] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc result {ok name detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Utilization: cells, taps and macros over the core, 45% within 2 points
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match *__fill_* [$master getName]]} {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
result [expr {abs($utilization - 45.0) <= 2.0}] utilization [format "%.1f%% of the core (45 +- 2)" $utilization]

# Macros: columns, orientations, routing grid
# Bank {channel, parity, half}: channel 0 in the west column, channel 1 in the
# east one; parity 0 faces north (R0, MY) and parity 1 south (MX, R180), and
# half 0 takes the two lower rows. The read control pin csb1 must face the
# central channel, and top edges sit 0.8 um above a multiple of 6.9 um.
set banks {}
set list_macro ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {g_bank\\?\[([0-7])\\?\]} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  } else {
    set list_macro $inst
  }
}
result [expr {[dict size $banks] == 8 && $list_macro ne ""}] macros "[dict size $banks] banks and [expr {$list_macro ne ""}] list"
set west_edge [tcl::mathfunc::min {*}[lmap inst [dict values $banks] {[$inst getBBox] xMin}]]
set east_edge [tcl::mathfunc::max {*}[lmap inst [dict values $banks] {[$inst getBBox] xMax}]]
set central [expr {($west_edge + $east_edge) / 2}]
set bottoms [lsort -integer -unique [lmap inst [dict values $banks] {[$inst getBBox] yMin}]]
dict for {bank inst} $banks {
  set channel [expr {($bank >> 2) & 1}]
  set parity [expr {($bank >> 1) & 1}]
  set half [expr {$bank & 1}]
  set box [$inst getBBox]
  set expected [lindex {{R0 MX} {MY R180}} $channel $parity]
  set column_ok [expr {$channel ? [$box xMin] > $central : [$box xMax] < $central}]
  set row_ok [expr {[lsearch $bottoms [$box yMin]] == 2 * $half + $parity}]
  set pin [[$inst findITerm csb1] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set facing [expr {abs($pin_x - $central) < abs($pin_x - ($channel ? [$box xMax] : [$box xMin])) ? 1 : 0}]
  set top [um [$box yMax]]
  set grid_ok [expr {abs(fmod($top - 0.8, 6.9)) < 0.01 || abs(fmod($top - 0.8, 6.9) - 6.9) < 0.01}]
  set problems {}
  foreach {ok problem} [list [expr {[$inst getOrient] eq $expected}] "not $expected" $column_ok "wrong column" \
    $row_ok "wrong row" $facing "read side outward" $grid_ok "top edge off the grid"] {
    if {!$ok} {
      lappend problems $problem
    }
  }
  result [expr {[llength $problems] == 0}] "bank $bank" [format "%s at %.2f %.2f, top %.2f %s" \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] $top [join $problems ", "]]
}
if {$list_macro ne ""} {
  set box [$list_macro getBBox]
  result [expr {[$list_macro getOrient] eq "R0" && [$box xMax] < $west_edge}] list \
    [format "%s at %.2f %.2f, west of the bank columns" [$list_macro getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# Keep-outs: no cell in a macro halo of 10 um or in a placement blockage
set halo [expr {10 * $dbu}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [box_list [$blockage getBBox]]
  } else {
    lappend keepouts [box_list [$blockage getBBox]]
  }
}
set in_keepout 0
set in_soft 0
set cells 0
set logic_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  incr cells
  set logic [expr {[[$inst getMaster] getType] ne "CORE_WELLTAP"}]
  incr logic_cells $logic
  set box [box_list [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      incr in_keepout
      if {$in_keepout <= 3} {
        puts "  in a keep-out: [$inst getName]"
      }
      break
    }
  }
  foreach mouth $soft {
    if {$logic && [overlaps $box $mouth]} {
      incr in_soft
      break
    }
  }
}
result [expr {$in_keepout == 0}] keep-outs "$in_keepout of $cells cells in halos or hard blockages"
result [expr {$in_soft <= 0.01 * $logic_cells}] channel-mouths \
  "$in_soft of $logic_cells logic cells in the soft blockages (at most 1%)"

# Pin sides
set die [$block getDieArea]
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set sides {
  west {clk rst_n s_axis_*}
  east {m_axis_* irq}
  north {apb_* pclk presetn test_mode scan_*}
}
set misplaced {}
set placed_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set want ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  incr placed_pins
  if {$want eq "" || [pin_side $bterm] ne $want} {
    lappend misplaced "$name ([pin_side $bterm], wanted $want)"
  }
}
result [expr {[llength $misplaced] == 0}] pin-sides "[llength $misplaced] of $placed_pins pins on a wrong edge [lrange $misplaced 0 4]"
proc pin_y {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 - [$::die yMin]}]
}
set height [$die dy]
set southern [expr {[pin_y clk] < 0.1 * $height && [pin_y irq] < 0.1 * $height}]
foreach bterm [$block getBTerms] {
  if {[string match m_axis_* [$bterm getName]] && [pin_y [$bterm getName]] > 0.5 * $height} {
    set southern 0
  }
}
result $southern pin-ends "clk and irq in the southern tenth of their edges, m_axis_* in the southern half"

# Scan chains
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match *dlclkp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan inputs and scan outputs behind a net, through buffers and inverters that
# repair may have put on it
proc chain_next {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found port [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found flop $inst
        } elseif {[regexp {__(clk)?(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
          lappend next_nets [[$inst getFirstOutput] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
  if {[regexp {__se?df} [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
if {$stitched == 0} {
  puts "SKIP chains: not stitched yet ($scan_flops scan flops)"
} else {
  set lengths {}
  set chained 0
  for {set i 0} {$i < 8} {incr i} {
    set net [[$block findBTerm scan_in\[$i\]] getNet]
    set want [expr {$i < 7 ? "clk" : "pclk"}]
    set count 0
    set domains {}
    set last ""
    set reached 0
    while {$count <= $scan_flops} {
      set found [chain_next $net]
      if {[llength $found] != 2} {
        break
      }
      lassign $found kind item
      if {$kind eq "port"} {
        set reached [expr {$item eq "scan_out\[$i\]"}]
        break
      }
      incr count
      set last $item
      dict set domains [clock_root [[$item findITerm CLK] getNet]] 1
      set net [[$item findITerm Q] getNet]
    }
    set ends_on_sync [expr {$last ne "" && [regexp {(^|\.)u_stage1$} [string map {\\ {}} [$last getName]]]}]
    set ok [expr {$reached && [dict keys $domains] eq $want && !$ends_on_sync}]
    result $ok "chain $i" "$count flops on [dict keys $domains] (wanted $want), reaches scan_out $reached, ends on a synchronizer $ends_on_sync"
    incr chained $count
    if {$i < 7} {
      lappend lengths $count
    }
  }
  result [expr {$chained == $scan_flops}] chain-cover "$chained of $scan_flops scan flops in the chains"
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  result [expr {$spread <= 2}] chain-balance "clk chains differ by $spread flops (at most 2)"
}

# Routing layers in the flow's settings and in the layout
set top_level [[$tech findLayer met4] getRoutingLevel]
set too_high {}
foreach file [glob flow/*.tcl] {
  foreach line [split [exec cat $file] "\n"] {
    set highs {}
    if {[regexp {^\s*set_routing_layers} $line]} {
      foreach {match kind high} [regexp -all -inline -- {-(signal|clock)\s+[a-z0-9]+-([a-z0-9]+)} $line] {
        lappend highs $high
      }
    }
    if {[regexp {MAX_ROUTING_LAYER\)\s+([a-z0-9]+)} $line -> high]} {
      lappend highs $high
    }
    foreach high $highs {
      set layer [$tech findLayer $high]
      if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
        lappend too_high "$file $high"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend too_high "pin [$bterm getName]"
      }
    }
  }
}
result [expr {[llength $too_high] == 0}] routing-layers "signals on met1 to met4 [lrange $too_high 0 4]"

puts "[expr {$failures ? "FAIL" : "PASS"}]: $failures failed"
if {$failures} {
  exit 1
}
