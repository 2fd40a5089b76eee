# Hand-off views of the routed block: netlists and abstract, one corner's SPEF and Liberty, or one mode's SDC

set flow_dir [file dirname [info script]]
set handoff_dir $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
if {$view in {slow typical fast}} {
  set timing_corners [list $view]
} elseif {$view in {func shift}} {
  set timing_corners {slow typical fast}
}
source $flow_dir/setup.tcl
load_stage final
source $flow_dir/layers.tcl

proc lib_corner {corner} {
  file rootname [string map {sky130_fd_sc_hd__ {}} [dict get $::corner_libs $corner]]
}

switch $view {
  netlist {
    # Netlists and abstract
    # The plain netlist leaves out fill and tap cells, which have no logic.
    # The one with supply pins keeps every cell, for LVS at the top.
    write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $handoff_dir/$design.v
    write_verilog -include_pwr_gnd $handoff_dir/$design.pg.v
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
  }
  func -
  shift {
    # Constraints of one mode, from every corner's SPEF
    # The port budgets count from the register whose clock arrival is
    # nearest the mean at every corner, so all three corners are loaded
    # while the SDC picks it. write_sdc then names that pin.
    foreach corner $timing_corners {
      read_spef -corner $corner $handoff_dir/${design}_[lib_corner $corner].spef
    }
    set ::clock_tree_built 1
    set sdc_source $::env(MODE_SDC)
    read_sdc $sdc_source
    set_propagated_clock [all_clocks]
    set body_file $handoff_dir/${design}_$view.body.sdc
    write_sdc -map_hpins $body_file

    set channel [open $handoff_dir/${design}_$view.sdc w]
    puts $channel "# Manakin-RSP, $view mode, written from $sdc_source on the final layout"
    puts $channel "# Port delays count from these register clock pins (mean clock arrival at the registers):"
    foreach clock {clk pclk} {
      set reference [get_full_name [lindex [at_mean_arrival $clock] end]]
      set means [lmap corner $timing_corners {format "%s %.3f ns" [lib_corner $corner] [mean_clock_arrival $clock $corner]}]
      puts $channel "#   $clock: $reference ([join $means {, }])"
    }
    # write_sdc names the first corner's library in each driving cell, which
    # a session at another corner does not have, so the cell goes by name
    set body [open $body_file]
    puts -nonewline $channel [regsub -all -line {^(set_driving_cell) -library \S+ } [read $body] {\1 }]
    close $body
    close $channel
    file delete $body_file
  }
  default {
    # One corner a session
    # With several corners loaded, a timing view took the slow corner's
    # clock-to-output. The SDC here has no driving cells, which would
    # otherwise be counted into every arc.
    set corner_rc {slow max typical nom fast min}
    set lib_corner [lib_corner $view]
    set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
    extract_parasitics -ext_model_file $rcx_rules.[dict get $corner_rc $view].calibre
    write_spef $handoff_dir/${design}_$lib_corner.spef
    read_spef $handoff_dir/${design}_$lib_corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(MODEL_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${design}_$lib_corner $handoff_dir/${design}_$lib_corner.lib
  }
}
