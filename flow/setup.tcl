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

# Timing views, slow corner
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $macro_views/*.lib] {
  read_liberty $lib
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
