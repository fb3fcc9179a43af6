# Antenna repair, quanah_irc_narrow

# Remove an earlier run's congestion report: the last global route writes one
# only when overflow is left
file delete -force $::env(REPORTS_DIR)/congestion_final.rpt
source [file join [file dirname [info script]] .. antennas.tcl]
