# Functional ECO of release 1.1 on release 1.0's routed database

source $::env(SCRIPTS_DIR)/util.tcl
set start [clock seconds]
set core_port core_clk

# Read release 1.0's final database at both corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Time each mode in scenes of its own, under its sign-off constraints
set ::clock_tree_built 1
log_cmd read_sdc -mode flow $::env(FLOW_SDC_FILE)
set constraints [file dirname $::env(FLOW_SDC_FILE)]
foreach mode {func shift} {
  set_mode $mode
  foreach corner $::env(CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
  log_cmd read_sdc -mode $mode [file join $constraints $mode.sdc]
}
set_mode flow
log_cmd read_spef $::env(ECO_START_SPEF)

proc timing_figures {} {
  set figures {}
  foreach check {setup hold} {
    foreach mode {func shift} {
      foreach corner $::env(CORNERS) {
        set sense [expr {$check eq "setup" ? "-max" : "-min"}]
        dict set figures "$check $mode $corner (ns)" [worst_slack $sense -scene ${mode}_$corner]
      }
    }
  }
  dict set figures "slew misses" [sta::max_slew_violation_count]
  dict set figures "capacitance misses" [sta::max_capacitance_violation_count]
  return $figures
}
set before [timing_figures]

# Note each cell's master and place and each net's pins
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets [$net getName] [net_pins $net]
  }
}

# Take the metal fill off, since the finishing stage fills again
set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}
puts "eco1: $fills metal fill shapes taken off"
log_cmd global_route -start_incremental

# Read the reset type of every register of the patched RTL's synthesis
# A register keeps its name up to the cell type suffix that synthesis adds after '$'.
set file [open $::env(ECO_SYNTH_NETLIST)]
set netlist [read $file]
close $file
set wanted {}
foreach {- kind name} [regexp -all -inline -line {^\s*sky130_fd_sc_hd__s?df([a-z]+)_\d+\s+\\?(\S+?)\$} $netlist] {
  dict set wanted $name $kind
}
unset netlist
puts "eco1: [dict size $wanted] registers in the patched synthesis"

# Find the registers whose reset type changed
set swaps {}
set matched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {__(s?)df([a-z]+)_(\d+)$} $master - scan kind size]} {
    continue
  }
  set name [plain [$inst getName]]
  regsub {\$.*$} $name {} name
  if {![dict exists $wanted $name]} {
    error "eco1: register $name of the database is not in the patched synthesis"
  }
  incr matched
  set new_kind [dict get $wanted $name]
  if {$new_kind eq $kind} {
    continue
  }
  if {[lsort [list $kind $new_kind]] ne {rtp stp}} {
    error "eco1: $name changes from $kind to $new_kind, which no swap of the reset type covers"
  }
  lappend swaps [list $inst "sky130_fd_sc_hd__${scan}df${new_kind}_$size"]
}
if {$matched != [dict size $wanted]} {
  error "eco1: $matched registers of the database match [dict size $wanted] of the patched synthesis"
}
puts "eco1: [llength $swaps] registers change their reset type"

# Swap each such register to the other reset type under its own name
# The reset and set pins are both active low, so the reset net moves from one to the other.
set changed {}
foreach swap $swaps {
  lassign $swap inst new_name
  set name [$inst getName]
  set old_name [[$inst getMaster] getName]
  set master [$db findMaster $new_name]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set pin [string map {SET_B RESET_B RESET_B SET_B} [[$iterm getMTerm] getName]]
      lappend connections $pin $net
    }
  }
  set origin [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setOrient $orient
  $inst setLocation {*}$origin
  $inst setPlacementStatus PLACED
  dict set changed $name $inst
  puts "eco1: $name from $old_name to $new_name"
}

# Chain ends
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {__(buf|inv|clkbuf|clkinv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {__(s?e?df|dlxt)} [[$inst getMaster] getName]]
}

proc output_of {inst} {
  return [$inst getFirstOutput]
}

# Walk from a clock pin back to its port through buffers, inverters, muxes and
# clock gates; return the port and whether the edge arrives inverted
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  set inverted 0
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK_N]
    set inverted 1
  }
  if {$iterm eq "NULL"} {
    return {}
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $inverted]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return {}
    }
    set cell [$source getInst]
    switch -regexp -- [[$cell getMaster] getName] {
      {__(clk)?inv} { set inverted [expr {!$inverted}]; set pin A }
      {__mux2i_} { set inverted [expr {!$inverted}]; set pin A0 }
      {__mux2_} { set pin A0 }
      {__s?dlclkp} { set pin CLK }
      {__(clk)?buf|__clkdlybuf|__dlygate} { set pin A }
      default { return {} }
    }
    set net [[$cell findITerm $pin] getNet]
  }
  return {}
}

# Ports that a net reaches through buffers and inverters
proc ports_reached {net {depth 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  if {$depth < 16} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst] && [[output_of $inst] getNet] ne "NULL"} {
        lappend found {*}[ports_reached [[output_of $inst] getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# A control register with a live reset, outside the data paths and the synchronizers
proc control_register {inst} {
  if {![regexp {__sdf[rs]tp_} [[$inst getMaster] getName]]} {
    return 0
  }
  set name [plain [$inst getName]]
  if {[regexp {^u_history\.(u_crossbar|g_bank)} $name] || [regexp {data|word|sample} [lindex [split $name .] end]]} {
    return 0
  }
  if {[regexp {^u_datapath\.} $name] && ![regexp {^u_datapath\.(valid|first|start|tag)_pipe} $name]} {
    return 0
  }
  if {[regexp {u_sync\w*\.stage\[} $name]} {
    return 0
  }
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return 0
      }
      set source [driver $net]
      if {$source ne "NULL" && [regexp {__conb} [[[$source getInst] getMaster] getName]]} {
        return 0
      }
    }
  }
  return 1
}

# A register whose data comes straight from a register of another clock
proc crossing_capture {inst} {
  set source [driver [[$inst findITerm D] getNet]]
  if {$source eq "NULL" || ![is_register [$source getInst]]} {
    return 0
  }
  return [expr {[lindex [clock_source [$source getInst]] 0] ne [lindex [clock_source $inst] 0]}]
}

# Trace a chain from its scan output back to its scan input. Each element is a register or lockup
# latch with the load pin on its own output net that leads to the next element or the scan output.
proc trace_chain {port} {
  set net [$port getNet]
  set feed NULL
  set elements {}
  while {1} {
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    if {[is_register $inst]} {
      lappend elements [list $inst $feed]
      set input [$inst findITerm SCD]
      if {$input eq "NULL"} {
        set input [$inst findITerm D]
      }
      set feed $input
      set net [$input getNet]
    } elseif {[is_buffer $inst]} {
      set feed [$inst findITerm A]
      set net [$feed getNet]
    } else {
      error "eco1: chain from [$port getName] passes [$inst getName]"
    }
  }
  return [list $elements $feed]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc span {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc end_faults {inst port core_port} {
  set faults {}
  if {[clock_source $inst] ne [list $core_port 0]} {
    lappend faults "not on the rising edge of the $core_port tree"
  }
  if {![control_register $inst]} {
    lappend faults "not a control register with a live reset"
  }
  if {[crossing_capture $inst]} {
    lappend faults "takes a crossing"
  }
  set others [lsearch -all -inline -not -exact [ports_reached [[output_of $inst] getNet]] [$port getName]]
  if {[llength $others] > 0} {
    lappend faults "drives [join $others {, }]"
  }
  return $faults
}

# Move a load pin to another net
proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Check every chain end, and move a faulty end's register behind a register of its own chain that
# meets the rule, chosen for the least added wire. The moved register's neighbours join up.
set restitched {}
set chain_ends {}
set chain_members {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  lassign [trace_chain $port] elements
  dict set chain_members $chain [lsort [lmap element $elements {[lindex $element 0] getName}]]
  set last [lindex $elements 0 0]
  set port_feed [lindex $elements 0 1]
  set faults [end_faults $last $port $core_port]
  if {[llength $faults] == 0} {
    puts "eco1: chain $chain has [llength $elements] elements and ends on [$last getName]"
    lappend chain_ends [$last getName]
    continue
  }
  puts "eco1: chain $chain ends on [$last getName], which breaks the end rule ([join $faults {, }])"
  set port_load [$port_feed getInst]
  set best {}
  set best_cost {}
  for {set index 1} {$index < [llength $elements] - 1} {incr index} {
    set candidate [lindex $elements $index 0]
    set successor [lindex $elements [expr {$index - 1}] 0]
    set predecessor [lindex $elements [expr {$index + 1}] 0]
    if {[dict exists $changed [$candidate getName]] || [llength [end_faults $candidate $port $core_port]] > 0} {
      continue
    }
    if {[clock_source $predecessor] ne [list $core_port 0] || [clock_source $successor] ne [list $core_port 0]} {
      continue
    }
    set cost [expr {[span $predecessor $successor] + [span $last $candidate] + [span $candidate $port_load] \
      - [span $predecessor $candidate] - [span $candidate $successor] - [span $last $port_load]}]
    if {$best_cost eq {} || $cost < $best_cost} {
      set best $index
      set best_cost $cost
    }
  }
  if {$best eq {}} {
    error "eco1: chain $chain has no register to end on"
  }
  set moved [lindex $elements $best 0]
  set successor_feed [lindex $elements $best 1]
  set moved_feed [lindex $elements [expr {$best + 1}] 1]
  set predecessor_net [$moved_feed getNet]
  set last_net [[output_of $last] getNet]
  set moved_net [[output_of $moved] getNet]
  move_pin $successor_feed $predecessor_net
  move_pin $moved_feed $last_net
  move_pin $port_feed $moved_net
  lappend restitched [$moved getName]
  lappend chain_ends [$moved getName]
  puts [format "eco1: chain %d now ends on %s, %.1f um of added wire" $chain [$moved getName] \
    [expr {[ord::dbu_to_microns $best_cost]}]]
}

# Check the new ends again, and that each chain holds the same registers and latches as before
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  lassign [trace_chain $port] elements
  set members [lsort [lmap element $elements {[lindex $element 0] getName}]]
  if {$members ne [dict get $chain_members $chain]} {
    error "eco1: chain $chain lost or gained elements in the stitch"
  }
  set faults [end_faults [lindex $elements 0 0] $port $core_port]
  if {[llength $faults] > 0} {
    error "eco1: chain $chain still ends on [[lindex $elements 0 0] getName], which breaks the end rule ([join $faults {, }])"
  }
}

# Join the new cells to the supplies
global_connect

# Take the fill cells out, and keep each swapped register where it fits in its old place
# The fill goes back in by site, so it comes out as before wherever nothing moved.
proc overlaps {box other} {
  return [expr {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] \
    && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]}]
}
log_cmd remove_fillers
set movable {}
dict for {name inst} $changed {
  foreach other [$block getInsts] {
    if {$other ne $inst && [overlaps [$inst getBBox] [$other getBBox]]} {
      dict set movable $name $inst
      puts "eco1: $name overlaps [$other getName] in its old place"
      break
    }
  }
}

# Legalize only the swapped registers that must move
# Lock every other placed cell for the legalizer, then set it back to placed.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
dict for {name inst} $changed {
  lassign [lindex [dict get $cells $name] 1] x y
  lassign [$inst getLocation] new_x new_y
  puts [format "eco1: %s at (%.2f, %.2f), moved %.2f um" $name [ord::dbu_to_microns $new_x] \
    [ord::dbu_to_microns $new_y] [ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]]
}

# Take up the wires of each net whose pins changed or moved
set touched {}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco1: route again $name"
}
puts "eco1: [dict size $touched] nets to route again"

# Route the touched nets
source $::env(PRE_GLOBAL_ROUTE_TCL)
log_cmd global_route -end_incremental
set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_5_eco1_drc.rpt]
append_env_var route_args OR_SEED -or_seed 1
log_cmd detailed_route {*}$route_args

# Repair the antennas of the new wires, and route again, up to three times
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  log_cmd repair_antennas -ratio_margin 30
  log_cmd detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco1_antennas.log]

# Put the fill back
log_cmd filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Count what changed against release 1.0, logic cells and fill cells apart
set counts {}
foreach kind {logic fill} {
  foreach change {added removed changed moved} {
    dict set counts "$kind $change" 0
  }
}
proc cell_kind {name} {
  return [expr {[string match FILLER_* $name] ? "fill" : "logic"}]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kind [cell_kind $name]
  if {![dict exists $cells $name]} {
    dict incr counts "$kind added"
    continue
  }
  lassign [dict get $cells $name] master origin
  if {$master ne [[$inst getMaster] getName]} {
    dict incr counts "$kind changed"
  }
  if {$origin ne [$inst getLocation]} {
    dict incr counts "$kind moved"
  }
}
dict for {name place} $cells {
  if {[$block findInst $name] eq "NULL"} {
    dict incr counts "[cell_kind $name] removed"
  }
}

# Name the rows whose fill changed
set now {}
foreach inst [$block getInsts] {
  dict set now [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set fill_rows {}
foreach {name place} [concat $cells $now] {
  if {[regexp {^FILLER_(\d+)_} $name - row] && (![dict exists $cells $name] || ![dict exists $now $name] \
      || [dict get $cells $name] ne [dict get $now $name])} {
    dict incr fill_rows $row
  }
}
dict for {row count} $fill_rows {
  puts "eco1: row $row has $count fill cells changed"
}

# Check the routing and time the result on its own extraction
set routed [design_is_routed -verbose]
log_cmd drt::check_drc -output_file $::env(REPORTS_DIR)/5_5_eco1_drc_check.rpt
set violations 0
set file [open $::env(REPORTS_DIR)/5_5_eco1_drc_check.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $file
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(RESULTS_DIR)/5_5_eco1.spef
log_cmd read_spef $::env(RESULTS_DIR)/5_5_eco1.spef
set after [timing_figures]
foreach {figure value} [list "router violations" $violations "unrouted nets" [expr {$routed ? "none" : "some"}] \
  "antenna violations" $antennas] {
  dict set before $figure -
  dict set after $figure $value
}

# Write the result, or keep a failed one to look at
set clean [expr {$routed && $violations == 0 && $antennas == 0}]
if {$clean} {
  log_cmd write_db $::env(RESULTS_DIR)/5_5_eco1.odb
  log_cmd write_sdc -mode flow $::env(RESULTS_DIR)/5_5_eco1.sdc
} else {
  log_cmd write_db $::env(RESULTS_DIR)/5_5_eco1-failed.odb
}

# Report the figures before and after
puts [format "eco1: %-26s %10s %10s" figure "release 1.0" after]
dict for {figure first} $before {
  set last [dict get $after $figure]
  if {![string is double -strict $first] || [string is integer -strict $first]} {
    puts [format "eco1: %-26s %10s %10s" $figure $first $last]
  } else {
    puts [format "eco1: %-26s %10.3f %10.3f" $figure $first $last]
  }
}
puts "eco1: chain ends [join $chain_ends {, }]"
puts "eco1: registers swapped [join [dict keys $changed] {, }]"
puts "eco1: chain ends moved [join $restitched {, }]"
foreach kind {logic fill} {
  puts "eco1: $kind cells [dict get $counts "$kind added"] added, [dict get $counts "$kind removed"] removed,\
    [dict get $counts "$kind changed"] changed master, [dict get $counts "$kind moved"] moved"
}
puts "eco1: [dict size $touched] nets routed again"
puts "eco1: [expr {[clock seconds] - $start}] s on [thread_count] threads"
if {!$clean} {
  error "eco1: unrouted nets or violations are left, see 5_5_eco1-failed.odb"
}
puts "eco1: wrote 5_5_eco1.odb"
