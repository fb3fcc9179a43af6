# Clock insertion and skew report

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_report: $name is not set"
    exit 1
  }
  return $::env($name)
}

# Limits in ns: insertion over flops and macros, skew over one group, corners where skew binds
set limits {
  func {
    core_clk {insertion 4.5 skew 0.6 group flops skew_corners *}
    rx_clk {insertion 1.5 skew 0.25 group capture skew_corners {ss_* ff_*}}
    apb_clk {group flops}
  }
  shift {
    scan_clk {group flops}
  }
}
set capture_pattern {^u_rx\.(rise|fall)_(data|sweep)}
set capture_count 30

# Load one corner
set mode [need CLOCK_MODE]
set corner [need CLOCK_CORNER]
if {![dict exists $limits $mode]} {
  puts "clock_report: unknown mode $mode"
  exit 1
}
puts "clock_report: mode $mode, corner $corner"
foreach lef [need CLOCK_LEFS] {
  read_lef $lef
}
foreach lib [need CLOCK_LIBS] {
  read_liberty $lib
}
read_def [need CLOCK_DEF]
read_spef [need CLOCK_SPEF]
set ::clock_tree_built 1
set sdc_files [need CLOCK_SDC]
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Find the active transition at a sink from its clock-to-output arc
proc active_transition {pin} {
  set transition rise
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
    $edges finish
  }
  return $transition
}

# Measure the latency of the active edge. The earlier of the two transitions at a pin comes from the
# rising edge at the port and the later one from the falling edge, whatever the inversions on the way.
proc latency {pin clock transition} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set arrival [expr {$transition eq "rise" ? $rise : $fall}]
  if {$arrival > min($rise, $fall)} {
    set arrival [expr {$arrival - [sta::time_sta_ui [lindex [$clock waveform] 1]]}]
  }
  return $arrival
}

proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    puts "clock_report: [get_full_name $pin] has [llength $clocks] clocks, not one"
    exit 1
  }
  return [lindex $clocks 0]
}

# Sort the sinks of each clock into groups
set sinks [dict create]
proc add_sink {name groups value pin} {
  foreach group $groups {
    dict lappend ::sinks [list $name $group] [list $value $pin]
  }
}

# Macros take their clock pins from the loop further down, although their Liberty makes them registers
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ ""} [$inst getName]] 1
  }
}

set flops [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
    dict set flops [get_full_name $pin] 1
  }
}
foreach pin [all_registers -clock_pins] {
  if {[dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
    continue
  }
  set clock [clock_of $pin]
  set transition [active_transition $pin]
  set value [latency $pin $clock $transition]
  set name [get_full_name $pin]
  if {![dict exists $flops $name]} {
    set groups latches
  } elseif {[regexp $capture_pattern [get_full_name [get_cells -of_objects $pin]]]} {
    set groups [list flops+macros flops capture "capture $transition"]
  } else {
    set groups {flops+macros flops}
  }
  add_sink [get_name $clock] $groups $value $name
}

set macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $macros [string map {\\ ""} [$inst getName]]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {![$iterm isInputSignal] || $pin eq "" || ![sta::is_clock $pin]} {
      continue
    }
    set clock [clock_of $pin]
    add_sink [get_name $clock] flops+macros [latency $pin $clock rise] [get_full_name $pin]
    incr macro_pins
  }
}
puts "clock_report: [dict size $flops] flop and $macro_pins macro clock pins"

# Write one row: count, earliest and latest latency and their spread, with a verdict when limited
set out [open [need CLOCK_REPORT] w]
set failures 0
proc row {clock group {measure ""} {limit ""}} {
  global mode corner out failures
  if {![dict exists $::sinks [list $clock $group]]} {
    return 0
  }
  set sorted [lsort -real -index 0 [dict get $::sinks [list $clock $group]]]
  lassign [lindex $sorted 0] low low_pin
  lassign [lindex $sorted end] high high_pin
  set value [expr {$measure eq "skew" ? $high - $low : $high}]
  set verdict "-"
  if {$limit ne ""} {
    set ok [expr {$value < $limit}]
    set verdict [format "%s, %s limit %.2f" [expr {$ok ? "ok" : "FAIL"}] $measure $limit]
    incr failures [expr {!$ok}]
  }
  set line [format "%-6s %-13s %-9s %-13s %6d %8.3f %8.3f %8.3f  %s" $mode $corner $clock $group \
    [llength $sorted] $low $high [expr {$high - $low}] $verdict]
  puts $out $line
  puts $line
  puts "clock_report:   earliest $low_pin, latest $high_pin"
  return [llength $sorted]
}

# Judge each clock of the mode
dict for {clock limit} [dict get $limits $mode] {
  if {![dict exists $sinks [list $clock flops+macros]]} {
    puts "clock_report: no sinks on $clock"
    exit 1
  }
  set insertion [expr {[dict exists $limit insertion] ? [dict get $limit insertion] : ""}]
  row $clock flops+macros insertion $insertion

  set skew ""
  if {[dict exists $limit skew]} {
    foreach pattern [dict get $limit skew_corners] {
      if {[string match $pattern $corner]} {
        set skew [dict get $limit skew]
      }
    }
  }
  set group [dict get $limit group]
  set count [row $clock $group skew $skew]
  if {$count == 0 || ($group eq "capture" && $count != $capture_count)} {
    puts "clock_report: $count $group sinks on $clock"
    exit 1
  }
  if {$group eq "capture"} {
    row $clock "capture rise" skew
    row $clock "capture fall" skew
  }

  # Lockup latches pass data only while shifting, so they are listed without a limit.
  row $clock latches
}

# Measure clock-pin slew on every tree pin where the SDC limits slew on clock paths
set slew_limits {}
foreach sdc $sdc_files {
  set file [open $sdc]
  foreach text [split [read $file] "\n"] {
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+.*-clock_path} $text -> value]} {
      lappend slew_limits $value
    }
  }
  close $file
}
if {[llength $slew_limits] > 0} {
  set slew_limit [tcl::mathfunc::min {*}$slew_limits]
  set tree_pins 0
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [sta::find_pin [$bterm getName]]
      }
    }
    if {$driver eq "" || ![sta::is_clock $driver]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      incr tree_pins
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $slew_limit} {
        incr over
      }
    }
  }
  if {$tree_pins == 0} {
    puts "clock_report: no clock tree pins found for the slew check"
    exit 1
  }
  set ok [expr {$over == 0}]
  incr failures [expr {!$ok}]
  set line [format "%-6s %-13s %-9s %-13s %6d %8s %8.3f %8s  %s, slew limit %.3f, %d pins over" $mode $corner \
    all "tree slew" $tree_pins "" $worst "" [expr {$ok ? "ok" : "FAIL"}] $slew_limit $over]
  puts $out $line
  puts $line
  puts "clock_report:   largest slew at $worst_pin"
}
close $out

if {$failures > 0} {
  puts "clock_report: $failures limits missed in $mode mode at $corner"
  exit 1
}
puts "clock_report: every limit met in $mode mode at $corner"
