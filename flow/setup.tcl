# Technology, libraries and paths shared by every layout stage

set design manakin_rsp
set layout_dir $::env(LAYOUT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macro_views $layout_dir/views

set_thread_count $::env(LAYOUT_THREADS)

# Physical views
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $macro_views/*.lef] {
  read_lef $lef
}

# Timing views
# A stage times the slow corner unless it names its corners in
# timing_corners before sourcing this file. The SRAMs have a typical view
# only, which serves every corner.
set corner_libs {
  slow sky130_fd_sc_hd__ss_100C_1v60.lib
  typical sky130_fd_sc_hd__tt_025C_1v80.lib
  fast sky130_fd_sc_hd__ff_n40C_1v95.lib
}
if {![info exists timing_corners]} {
  set timing_corners slow
}
set corner_option {}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
foreach corner $timing_corners {
  if {[llength $timing_corners] > 1} {
    set corner_option [list -corner $corner]
  }
  read_liberty {*}$corner_option $cell_libs/[dict get $corner_libs $corner]
  foreach lib [glob $macro_views/*.lib] {
    read_liberty {*}$corner_option $lib
  }
}

proc load_stage {name} {
  read_db $::layout_dir/$name.odb
}

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

# Scan twin of a flop master, or nothing for other cells
proc scan_twin {master_name} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_([0-9]+)$} $master_name -> prefix kind drive]} {
    return ""
  }
  set db [ord::get_db]
  foreach size [list $drive 1 2 4] {
    set twin [$db findMaster ${prefix}s${kind}_$size]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  return ""
}
