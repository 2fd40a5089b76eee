# Port timing of the hand-off views at one corner, in OpenSTA: the flat block, its Liberty model, or a hand-off SDC alone

set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set side $::env(HANDOFF_SIDE)
set figures_file $::env(HANDOFF_FIGURES)

# Design
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {$side eq "model"} {
  # The model stands as the only cell of a wrapper that takes its ports from
  # the head of the block's netlist, up to the first blank line.
  read_liberty $::env(HANDOFF_MODEL)
  set channel [open $handoff_dir/manakin_rsp.v]
  set head {}
  while {[gets $channel line] > 0} {
    lappend head $line
  }
  close $channel
  set names {}
  foreach line $head {
    if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend names $name
    }
  }
  set wrapper_file [file rootname $figures_file]_wrapper.v
  set channel [open $wrapper_file w]
  puts $channel [string map {"module manakin_rsp " "module wrapper "} [join $head "\n"]]
  puts $channel " manakin_rsp u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper_file
  link_design wrapper
} else {
  foreach lib [glob $::env(SRAM_VIEWS)/*.lib] {
    read_liberty $lib
  }
  read_verilog $handoff_dir/manakin_rsp.v
  link_design manakin_rsp
  read_spef $handoff_dir/manakin_rsp_$corner.spef
}

# A hand-off SDC alone: it must read without a message, and give slack
if {$side eq "sdc"} {
  set sdc_file $::env(HANDOFF_SDC)
  read_sdc $sdc_file
  set channel [open $figures_file w]
  foreach clock {clk pclk} {
    foreach delay {max min} {
      set path [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1]
      set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
      puts $channel "$clock\t$delay\t$slack"
    }
  }
  close $channel
  exit 0
}

# Port constraints, alike on both sides
# Port delays are plain and zero against each port's clock, and inputs have
# no driver, as when the model was written, so that each port's slack is the
# model's arc. The model keeps the derates in its checks but not in its
# delays, which the top derates again, so both sides get the same derates.
# The SRAM derates find cells in the block only.
create_clock -name clk -period $::env(CLK_PERIOD) [get_ports clk]
create_clock -name pclk -period 25.0 [get_ports pclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_load 0.011 [all_outputs]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set sram_cells [get_lib_cells -quiet */sky130_sram_*]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# The resets have recovery and removal arcs to their clock, and the scan
# ports arcs to the clock of their chain (chain 7 is on pclk)
set port_groups {
  clk input {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast m_axis_tready}
  clk output {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}
  pclk input {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}
  pclk output {apb_prdata[*] apb_pready apb_pslverr irq}
  clk input {rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
  pclk input {presetn scan_in[7]}
  clk output {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
  pclk output {scan_out[7]}
}
foreach {clock direction patterns} $port_groups {
  if {$direction eq "input"} {
    set_input_delay 0.0 -clock $clock [get_ports $patterns]
  } else {
    set_output_delay 0.0 -clock $clock [get_ports $patterns]
  }
}

# Setup and hold slack of every port, or none where no path is timed
set channel [open $figures_file w]
set grouped [dict create]
foreach {clock direction patterns} $port_groups {
  foreach port [get_ports $patterns] {
    set name [get_name $port]
    dict set grouped $name 1
    set port_net [get_nets -quiet $name]
    if {$direction eq "input" && ($port_net eq "" || [llength [get_pins -quiet -of_objects $port_net]] == 0)} {
      puts $channel "$name\tunloaded\tnone\tnone"
      continue
    }
    foreach delay {max min} {
      if {$direction eq "input"} {
        set path [find_timing_paths -path_delay $delay -from $port -group_path_count 1]
      } else {
        set path [find_timing_paths -path_delay $delay -to $port -group_path_count 1]
      }
      set slack [expr {$path eq "" ? "none" : [format %.4f [get_property $path slack]]}]
      puts $channel "$name\t$direction\t$delay\t$slack"
    }
    dict set grouped $name 1
  }
}

# Ports in no group, which the check must find a reason for
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_name $port]
  if {![dict exists $grouped $name]} {
    puts $channel "$name\tnone\tnone\tnone"
  }
}
close $channel
