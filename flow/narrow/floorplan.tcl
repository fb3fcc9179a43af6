# Floorplan of quanah_irc_narrow

source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Place the history macros
set placed {}
foreach entry $floorplan_macros {
  lassign $entry name x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  lappend placed $name
}

# Check that no other macro was left for the automatic placer
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed $name] < 0} {
    error "floorplan: macro [$inst getName] is not in the floorplan plan"
  }
}
puts "floorplan: placed [llength $placed] macros"

# Keep gaps, gap mouths and routing room free of placed cells
foreach box $floorplan_blockages {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]]
  $blockage setSoft
}
puts "floorplan: [llength $floorplan_blockages] soft blockages"

foreach window $floorplan_pin_windows {
  lassign $window group edge start end
  set pin_window($group) [list $edge $start $end]
}

# Place the receive pins at a fixed pitch, rx_clk in the middle of the lanes
set lanes [concat [ports_matching {rx_data*}] [ports_matching rx_sweep]]
set half [expr {[llength $lanes] / 2}]
set receive [concat [ports_matching rx_rst_n] [lrange $lanes 0 [expr {$half - 1}]] \
  [ports_matching rx_clk] [lrange $lanes $half end]]
lassign $pin_window(receive) edge start end
set pitch [expr {($end - $start) / [llength $receive]}]
set y [expr {$start + $pitch / 2}]
foreach name $receive {
  place_pin -pin_name $name -layer met3 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

# Constrain the other pins to their edges
set stream [concat [ports_matching {out_data*}] [ports_matching out_valid] \
  [ports_matching out_ready]]
lassign $pin_window(stream) edge start end
set_io_pin_constraint -region $edge:$start-$end -pin_names $stream -group -order

lassign $pin_window(core) edge start end
set_io_pin_constraint -region $edge:$start-$end -pin_names {core_clk core_rst_n}

lassign $pin_window(apb) edge start end
set_io_pin_constraint -region $edge:$start-$end -pin_names [ports_matching {apb_*}]

lassign $pin_window(scan) edge start end
set_io_pin_constraint -region $edge:$start-$end -pin_names [ports_matching {scan_*}]

place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

# Fix every pin so that later steps keep it
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}

# Replace flops by scan flops before the grid and placement
source [file join [file dirname [info script]] scan_swap.tcl]

# Find the flops whose data pins the receive lanes drive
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

set captures {}
foreach name $lanes {
  set flops [capture_flops [[$block findBTerm $name] getNet] 3]
  if {[llength $flops] != 2} {
    error "floorplan: lane $name reaches [llength $flops] capture flops, not 2"
  }
  lappend captures {*}$flops
}

# Add the receive clock's mux and root, the cells between rx_clk and the first
# net that fans out, so that the capture branch starts beside its flops
set net [[$block findBTerm rx_clk] getNet]
for {set step 0} {$step < 8} {incr step} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  set inst [[lindex $loads 0] getInst]
  lappend captures $inst
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal]} {
      set net [$out getNet]
    }
  }
}

# Keep the capture flops in a fence beside the receive pins
lassign $floorplan_capture_fence x0 y0 x1 y1
set region [odb::dbRegion_create $block receive_capture]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
set group [odb::dbGroup_create $region receive_capture]
foreach inst $captures {
  $group addInst $inst
}
puts "floorplan: [llength $captures] capture flops and clock root cells fenced at\
  $floorplan_capture_fence"

# Fence the FIFO's write side where release 1.0 placed it beside the receive
# pins, since its clock pins set the receive tree's insertion. Other cells may
# stand inside, among them the copies of the words' clock gates.
foreach fence $floorplan_fifo_fences {
  lassign $fence name pattern x0 y0 x1 y1
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp "^$pattern" [string map {\\ ""} [$inst getName]]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    error "floorplan: no instance matches $pattern for fence $name"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "floorplan: [llength $members] cells fenced as $name at {$x0 $y0 $x1 $y1}"
}
