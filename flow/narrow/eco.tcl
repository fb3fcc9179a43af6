# Post-route ECO, quanah_irc_narrow

# Run release 1.0's ECO with a setup margin of 0.25 ns in place of none. Metal fill
# comes after the ECO and adds coupling to the band's long datapath wires: in run
# N23 the worst setup slack at ss was +0.059 ns after the ECO and -0.095 ns after
# fill, on the phasor lanes' unit vector paths.
set file [open [file join [file dirname [info script]] .. eco.tcl]]
set script [read $file]
close $file
if {[regsub -line {^set setup_margin 0\.0$} $script {set setup_margin 0.25} script] != 1} {
  error "eco: the setup margin of the ECO script was not found"
}
eval $script
