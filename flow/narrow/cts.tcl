# Timing repair after the clock tree, quanah_irc_narrow

source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]
estimate_parasitics -placement

set half_period [expr {[get_property -object_type clock rx_clk period] / 2.0}]
set delay_cell sky130_fd_sc_hd__clkbuf_1

proc capture_flops {net depth} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?e?df} $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {$depth > 0 && [regexp {__(clk)?buf_|__dlygate} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend flops {*}[capture_flops [$out getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $flops
}

# The data delay of a lane from its port to a flop, and the flop's clock
# latency to the edge that captures it
proc lane_delays {flop half_period} {
  set name [$flop getName]
  set end [lindex [find_timing_paths -to [sta::find_pin "$name/D"] -path_delay max] 0]
  set points [get_property $end points]
  set data [expr {[get_property [lindex $points end] arrival] \
    - [get_property [lindex $points 0] arrival]}]
  if {[$flop findITerm CLK_N] ne "NULL"} {
    set arrival [get_property [sta::find_pin "$name/CLK_N"] arrival_max_fall]
  } else {
    set arrival [get_property [sta::find_pin "$name/CLK"] arrival_max_rise]
  }
  return [list $data [expr {fmod($arrival, $half_period)}]]
}

# Delay each receive lane's data to the middle of its two flops' clock
# latencies, with cells of the clock tree's own kind, so that data and clock
# track each other at both corners
set inserted 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(rx_data\[\d+\]|rx_sweep)$} [$bterm getName]]} {
    continue
  }
  set flops [capture_flops [$bterm getNet] 16]
  if {[llength $flops] != 2} {
    error "cts: lane [$bterm getName] reaches [llength $flops] capture flops"
  }
  for {set step 0} {$step < 12} {incr step} {
    lassign [lane_delays [lindex $flops 0] $half_period] data first
    lassign [lane_delays [lindex $flops 1] $half_period] data second
    set short [expr {($first + $second) / 2.0 - $data}]
    if {$short < 0.1} {
      break
    }
    set pins {}
    foreach flop $flops {
      lappend pins [sta::find_pin "[$flop getName]/D"]
    }
    set cell [insert_buffer -buffer_cell $delay_cell -load_pins $pins \
      -buffer_name rx_lane_delay -net_name rx_lane_delay]
    [$block findInst [get_full_name $cell]] setDoNotTouch 1
    estimate_parasitics -placement
    incr inserted
  }
  puts [format "cts: %s data %.3f ns, clock %.3f and %.3f ns" [$bterm getName] $data $first $second]
}
puts "cts: $inserted delay cells on the receive lanes"

# Read the constraints again with the tree built, so that port budgets follow
# it, now for both modes at once. The lanes above are matched before, while
# scan_clk does not yet reach the capture flops.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# Give every input port that lacks one a buffer at its pin. A port that drives
# logic beside a buffer or inverter of repair counts as unbuffered (apb_pwdata[2]
# in run N4). Port buffering
# passed scan_mode by while the functional constraints held it at 0, and it runs
# to the root muxes and to every macro's read chip select; placement took away
# the buffer of apb_rst_n (layout c22). Each is kept from timing repair, which
# removed them as plain buffers.
set micron [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"
      || $name in {core_clk rx_clk apb_clk scan_clk}} {
    continue
  }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {![regexp {__diode_} [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  set buffered 0
  foreach iterm $loads {
    if {[regexp {__(clk)?(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {[llength $loads] == 0 || ([llength $loads] == 1 && $buffered)} {
    continue
  }
  # place it 5 um inside the die from the pin
  set box [$bterm getBBox]
  set die [$block getDieArea]
  set x [expr {double(min(max([$box xCenter], [$die xMin] + 5 * $micron), [$die xMax] - 5 * $micron)) / $micron}]
  set y [expr {double(min(max([$box yCenter], [$die yMin] + 5 * $micron), [$die yMax] - 5 * $micron)) / $micron}]
  set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell sky130_fd_sc_hd__buf_8 \
    -location [list $x $y] -buffer_name [string map {[ _ ] _} $name]_input \
    -net_name [string map {[ _ ] _} $name]_buffered]
  [$block findInst [get_full_name $buffer]] setDoNotTouch 1
  puts "cts: $name buffered by [get_full_name $buffer]"
}

# Drive scan_clk to the root muxes through the strongest cell of each kind.
# Repair sized these cells for slew alone, so scan_clk reached the receive root
# 1.5 ns after the core root at ff. The receive capture flops then sat later
# than the other port registers in shift mode, and hold repair against the
# shift input budget put delay on the receive lanes, which broke their match.
set queue [list [[$block findBTerm scan_clk] getNet]]
set resized 0
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regsub {__(clk)?(buf|inv)_\d+$} $master {__\1\2_16} stronger]} {
      continue
    }
    if {$stronger ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $stronger]
      incr resized
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
}
puts "cts: $resized cells on scan_clk ahead of the root muxes at their strongest"
estimate_parasitics -placement

# Delay scan_clk into the receive and APB root muxes until the earliest of their
# registers lies within 1.2 ns of the mean shift arrival, inside the port window
# of 1.5 ns. Their trees are 2 to 3 ns shallower than the core tree, and with
# scan_clk straight to every mux the receive capture flops sat 2.25 ns ahead of
# the mean at ss (run N4). The shift budgets count from that mean, so the later
# capture flops keep their hold.
proc shift_latencies {insts} {
  return [lmap inst $insts {register_latency $inst 25.0}]
}

proc root_registers {mux} {
  set registers {}
  set output [[$mux findITerm Y] getNet]
  foreach net [clock_network $output] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {__s?e?df} [[[$iterm getInst] getMaster] getName]]} {
        lappend registers [$iterm getInst]
      }
    }
  }
  return $registers
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {__s(e)?df} [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set_case_analysis 1 [get_ports scan_mode]
foreach name {u_rx_clock_mux.u_mux u_apb_clock_mux.u_mux} {
  set mux [$block findInst $name]
  set scan_pin ""
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [lindex [net_source [$iterm getNet]] 0] eq "scan_clk"} {
      set scan_pin "$name/[[$iterm getMTerm] getName]"
    }
  }
  if {$scan_pin eq ""} {
    error "cts: no scan_clk input found on $name"
  }
  set registers [root_registers $mux]
  for {set step 0} {$step < 12} {incr step} {
    estimate_parasitics -placement
    set average [mean [shift_latencies $scan_flops]]
    set earliest [tcl::mathfunc::min {*}[shift_latencies $registers]]
    puts [format "cts: %s, %d registers from %.3f ns in shift mode, mean of all %.3f ns" \
      $name [llength $registers] $earliest $average]
    if {$average - $earliest <= 1.2} {
      break
    }
    $mux setDoNotTouch 0
    set cell [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [sta::find_pin $scan_pin] \
      -buffer_name scan_delay -net_name scan_delay]
    $mux setDoNotTouch 1
    [$block findInst [get_full_name $cell]] setDoNotTouch 1
  }
}
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_skew
report_clock_min_period
