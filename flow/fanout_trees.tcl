# Buffer trees for the widest nets: scan_en and the synchronized resets

# Nets with more loads than this, clocks aside, are held through global
# placement and then get a balanced tree. Repair buffered them as long chains
# (a reset net reached 52 levels), which cost the recovery checks most.
set wide_net_loads 500
set tree_levels {{24 sky130_fd_sc_hd__buf_4} {8 sky130_fd_sc_hd__buf_8} {8 sky130_fd_sc_hd__buf_16} {8 sky130_fd_sc_hd__buf_16}}

proc wide_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] <= $::wide_net_loads} {
      continue
    }
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
        break
      }
    }
    if {!$clock} {
      lappend nets $net
    }
  }
  return $nets
}

# Loads are split at the median of the wider side until a group is small
# enough for one buffer, level by level.
proc split_groups {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide >= $tall ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

proc buffer_tree {root} {
  set points {}
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  set base [string map {\\ {} [ _ ] _ . _} [$root getName]]
  set level 0
  set sizes {}
  while {[llength $points] > 8 && $level < [llength $::tree_levels]} {
    lassign [lindex $::tree_levels $level] limit master_name
    set master [[ord::get_db] findMaster $master_name]
    set next {}
    set index 0
    foreach group [split_groups $points $limit] {
      set name ${base}_tree_${level}_[incr index]
      set buffer [odb::dbInst_create $::block $master $name]
      set net [odb::dbNet_create $::block $name]
      [$buffer getFirstOutput] connect $net
      set x 0
      set y 0
      foreach point $group {
        lassign $point px py iterm
        $iterm disconnect
        $iterm connect $net
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [$buffer findITerm A]]
    }
    lappend sizes [llength $next]
    set points $next
    incr level
  }
  foreach point $points {
    [lindex $point 2] connect $root
  }
  puts "fanout tree: [$root getName] with [join $sizes { / }] buffers by level"
}
