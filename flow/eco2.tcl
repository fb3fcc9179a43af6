# Functional ECO of releases 1.2 and 2.1 on the routed databases of releases 1.1 and 2.0

source $::env(SCRIPTS_DIR)/util.tcl
set start [clock seconds]

# Read the final database and parasitics, each mode in scenes of its own
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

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

proc slack_figures {} {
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
set before [slack_figures]

# Note every cell's master and place and every net's pins
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc pins_of {net} {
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
    dict set nets [$net getName] [pins_of $net]
  }
}

# Take the metal fill off, since the finishing stage fills again
set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}
puts "eco2: $fills metal fill shapes taken off"
log_cmd global_route -start_incremental

# Find a register by its name up to the cell type suffix of synthesis
proc register {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [plain [$inst getName]]] == 0} {
      return $inst
    }
  }
  error "eco2: no register $name in the database"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco2: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Add a cell beside another, with its pins on the given nets
set added {}
proc add_cell {master name near connections} {
  global block db added
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  dict set added $name $inst
  puts "eco2: $name ($master) beside [$near getName]"
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Put a gate between a net and one load pin, with the old net on A and the live flag on the other
# input: by default an AND, so that the pin takes the old net's value only while the flag is high
proc gate_load {iterm live name {master sky130_fd_sc_hd__and2_1} {flag_pin B}} {
  set old [$iterm getNet]
  set gated [new_net ${name}_out]
  $iterm disconnect
  $iterm connect $gated
  add_cell $master $name [$iterm getInst] [list A $old $flag_pin $live X $gated]
}

# Receive assembly: a flag that the rising-edge lanes set at their first capture after the reset,
# named as synthesis names it, gates the marker and the framing error of the first assembly
set rise_sweep [register u_rx.rise_sweep]
set one [new_net eco2_rise_live_one]
add_cell sky130_fd_sc_hd__conb_1 eco2_rise_live_tie $rise_sweep [list HI $one]
set rise_live [new_net u_rx.rise_live]
add_cell sky130_fd_sc_hd__dfrtp_1 "u_rx.rise_live\$_DFF_PN0_" $rise_sweep \
  [list D $one CLK [pin_net $rise_sweep CLK] RESET_B [pin_net $rise_sweep RESET_B] Q $rise_live]
gate_load [[register u_rx.sample_marker] findITerm D] $rise_live eco2_marker_live
gate_load [[register u_rx.framing_error] findITerm D] $rise_live eco2_framing_live

# APB port: the ready and error outputs stay low while the APB domain is in reset. Each gate goes
# ahead of the cell that drives the port, with the domain's released reset from the reset pin of one
# of its registers. Behind an inverter the gate forces its input high instead (A or not B_N).
set apb_reset [pin_net [register u_regs.snap_req] RESET_B]
foreach port {apb_pready apb_pslverr} {
  set source [driver [[$block findBTerm $port] getNet]]
  set master [expr {$source eq "NULL" ? "" : [[[$source getInst] getMaster] getName]}]
  if {[regexp {__(buf|clkbuf|dlygate|dlymetal)} $master]} {
    gate_load [[$source getInst] findITerm A] $apb_reset eco2_${port}_live
  } elseif {[regexp {__(inv|clkinv)_} $master]} {
    gate_load [[$source getInst] findITerm A] $apb_reset eco2_${port}_live sky130_fd_sc_hd__or2b_1 B_N
  } else {
    error "eco2: $port is driven by $master, not by a buffer or an inverter"
  }
}

# Join the new cells to the supplies
global_connect

# Take the fill cells out and legalize the new cells alone
source $::env(PRE_DETAIL_PLACE_TCL)
log_cmd remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take up the wires of each net whose pins changed
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $nets $name] || [dict get $nets $name] ne [pins_of $net])} {
    dict set touched $name $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco2: route again $name"
  }
}
puts "eco2: [dict size $touched] nets to route again"

# Route the touched nets, and repair the antennas of the new wires up to three times
source $::env(PRE_GLOBAL_ROUTE_TCL)
log_cmd global_route -end_incremental
set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_5_eco2_drc.rpt]
append_env_var route_args OR_SEED -or_seed 1
log_cmd detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  log_cmd repair_antennas -ratio_margin 30
  log_cmd detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco2_antennas.log]

# Put the fill back
log_cmd filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Count the logic cells that changed
set counts {added 0 removed 0 changed 0 moved 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER_* $name]} {
    continue
  }
  if {![dict exists $cells $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $cells $name] master origin
  if {$master ne [[$inst getMaster] getName]} {
    dict incr counts changed
  }
  if {$origin ne [$inst getLocation]} {
    dict incr counts moved
  }
}
dict for {name place} $cells {
  if {![string match FILLER_* $name] && [$block findInst $name] eq "NULL"} {
    dict incr counts removed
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
  puts "eco2: row $row has $count fill cells changed"
}

# Check the routing and time the result on its own extraction
set routed [design_is_routed -verbose]
log_cmd drt::check_drc -output_file $::env(REPORTS_DIR)/5_5_eco2_drc_check.rpt
set violations 0
set file [open $::env(REPORTS_DIR)/5_5_eco2_drc_check.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $file
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(RESULTS_DIR)/5_5_eco2.spef
log_cmd read_spef $::env(RESULTS_DIR)/5_5_eco2.spef
set after [slack_figures]
foreach {figure value} [list "router violations" $violations "unrouted nets" [expr {$routed ? "none" : "some"}] \
  "antenna violations" $antennas] {
  dict set before $figure -
  dict set after $figure $value
}

# Write the result, or keep a failed one to look at
set clean [expr {$routed && $violations == 0 && $antennas == 0}]
if {$clean} {
  log_cmd write_db $::env(RESULTS_DIR)/5_5_eco2.odb
  log_cmd write_sdc -mode flow $::env(RESULTS_DIR)/5_5_eco2.sdc
} else {
  log_cmd write_db $::env(RESULTS_DIR)/5_5_eco2-failed.odb
}

# Report the figures before and after
puts [format "eco2: %-26s %11s %10s" figure before after]
dict for {figure first} $before {
  set last [dict get $after $figure]
  if {![string is double -strict $first] || [string is integer -strict $first]} {
    puts [format "eco2: %-26s %11s %10s" $figure $first $last]
  } else {
    puts [format "eco2: %-26s %11.3f %10.3f" $figure $first $last]
  }
}
puts "eco2: cells added [join [dict keys $added] {, }]"
puts "eco2: logic cells [dict get $counts added] added, [dict get $counts removed] removed,\
  [dict get $counts changed] changed master, [dict get $counts moved] moved"
puts "eco2: [dict size $touched] nets routed again"
puts "eco2: [expr {[clock seconds] - $start}] s"
if {!$clean} {
  error "eco2: unrouted nets or violations are left, see 5_5_eco2-failed.odb"
}
puts "eco2: wrote 5_5_eco2.odb"
