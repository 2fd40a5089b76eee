# Hand-off views of the routed block: netlist, SDC and LEF, or one corner's SPEF and Liberty

set flow_dir [file dirname [info script]]
set handoff_dir $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
if {$view ne "common"} {
  set timing_corners [list $view]
}
source $flow_dir/setup.tcl
load_stage final
source $flow_dir/layers.tcl

set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set corner_rc {slow max typical nom fast min}

if {$view eq "common"} {
  # Netlist, constraints and abstract
  write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $handoff_dir/$design.v
  extract_parasitics -for_timing -ext_model_file $rcx_rules.nom.calibre
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc -map_hpins $handoff_dir/$design.sdc
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
} else {
  # One corner a session
  # With several corners loaded, a timing view took the slow corner's
  # clock-to-output. The SDC here has no driving cells, which would
  # otherwise be counted into every arc.
  set lib_corner [file rootname [string map {sky130_fd_sc_hd__ {}} [dict get $corner_libs $view]]]
  extract_parasitics -ext_model_file $rcx_rules.[dict get $corner_rc $view].calibre
  write_spef $handoff_dir/${design}_$lib_corner.spef
  read_spef $handoff_dir/${design}_$lib_corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(MODEL_SDC)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design}_$lib_corner $handoff_dir/${design}_$lib_corner.lib
}
