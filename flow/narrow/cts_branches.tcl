# Clock roots and the receive branches, quanah_irc_narrow

source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]

# Move the core clock's mux and root inverter to the middle of the band, so that
# the tree reaches the four corners of the die evenly. Left where placement put
# them, at the band's north edge between the core_clk and scan_clk pins, the
# tree reached 4.74 ns at ss against the limit of 4.5 (run N4).
lassign $floorplan_core core_x0 core_y0 core_x1 core_y1
lassign [lsearch -inline -index 0 $floorplan_regions band] - band_y0 band_y1
set micron [$block getDbUnitsPerMicron]
set x [expr {round(($core_x0 + $core_x1) / 2.0 * $micron)}]
set y [expr {round(($band_y0 + $band_y1) / 2.0 * $micron)}]
foreach name {u_core_clock_mux.u_mux u_core_clock_mux.u_root} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cts_branches: no instance $name"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + 10 * $micron}]
}

# Move the receive clock's mux and root inverter to the core's west edge at the
# height of the rx_clk pin. Where placement left them, at the top of the capture
# fence 45 um above the pin, the pin's wire and the mux cost 25 ps more, and the
# FIFO words reached 1.520 ns at ss against the limit of 1.5 (run N30).
set pin_box [[lindex [[$block findBTerm rx_clk] getBPins] 0] getBBox]
set x [expr {round($core_x0 * $micron)}]
set y [expr {[$pin_box yCenter]}]
foreach name {u_rx_clock_mux.u_mux u_rx_clock_mux.u_root} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cts_branches: no instance $name"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + 10 * $micron}]
}
detailed_placement
lassign [[$block findInst u_core_clock_mux.u_root] getLocation] root_x root_y
puts [format "cts_branches: core clock mux and root inverter at %.1f %.1f um" \
  [expr {double($root_x) / $micron}] [expr {double($root_y) / $micron}]]

source [file join [file dirname [info script]] .. cts_branches.tcl]
