# Picture of a layout stage for the README (IMAGE_STAGE, default the placed one)

set layout_dir $::env(LAYOUT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $layout_dir/views/*.lef] {
  read_lef $lef
}
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "2_place"}]
read_def $layout_dir/$stage.def

# Cells, macros, blockages and the clock trunk; no supply wiring or rows
set options {}
foreach {control visible} {
  Layers/* false
  Nets/* false
  Rows/* false
  Instances/* true
  Instances/Physical/* false
  Misc/Instances/* false
  Blockages/* true
  Misc/Detailed\ view true
} {
  lappend options -display_option [list $control $visible]
}

set die [[ord::get_db_block] getDieArea]
save_image -width 1000 {*}$options [file normalize $layout_dir/$stage.png]
