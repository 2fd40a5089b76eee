# Power grid: met1 rails, met4 and met5 straps, macros joined on met4

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The met5 straps are the block's supply pins. Pitches sit on the met4 and
# met5 track grids.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.6 -offset 13.8 -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 40.8 -offset 20.4 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macros
# Each SRAM has vccd1 and vssd1 rings with met4 sides; the met5 straps cross
# them and are joined to them here.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen
