# Power grid, quanah_irc_narrow

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, met4 straps over the cell rows, met5 straps across the die
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
# The met4 pitch is four macro-grid pitches. Each strap's via stack down to the
# rails blocks met2 and met3, and the gcell edges at the strap columns have a
# quarter less capacity: they held most of the last tracks of overflow in the
# band (runs N15, N20 and N29). The drop stays far under the 3% allowed.
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 108.56 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join each macro's met4 supply pins to the met5 straps that cross it
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}
