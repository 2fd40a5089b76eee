# Utilization of a layout: cells, taps and macros over the core, fill left out

set layout_dir $::env(LAYOUT_DIR)
set def_file [expr {[info exists ::env(UTILIZATION_DEF)] ? $::env(UTILIZATION_DEF) : "$layout_dir/final.def"}]
set target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 45.0}]
set tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 2.0}]

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $layout_dir/views/*.lef] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
set counts [dict create cells 0 taps 0 macros 0 fill 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[$master isFiller] || [string match *__fill_* [$master getName]]} {
    set kind fill
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + [area $master]}]
  dict incr counts $kind
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {100.0 * $used / $core_area}]

puts [format "%-8s %8s %12s" kind count area_um2]
foreach kind {cells taps macros fill} {
  puts [format "%-8s %8d %12.0f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "%-8s %8s %12.0f" core "" $core_area]
set ok [expr {abs($utilization - $target) <= $tolerance}]
puts [format "%s utilization: %.2f%% of the core (%.1f +- %.1f) in %s" \
  [expr {$ok ? "PASS" : "FAIL"}] $utilization $target $tolerance [file tail $def_file]]
if {!$ok} {
  exit 1
}
