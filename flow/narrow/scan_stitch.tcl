# Scan chain stitching by location, quanah_irc_narrow

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set core_port core_clk
set band_height [ord::microns_to_dbu 20]

# Walk from a clock pin back to its port through buffers, inverters, muxes and
# clock gates, and return the port and whether the clock arrives inverted
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $inverted]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    switch -regexp -- [[$inst getMaster] getName] {
      {__(clk)?inv} {
        set inverted [expr {!$inverted}]
        set pin A
      }
      {__mux2i_} {
        set inverted [expr {!$inverted}]
        set pin A0
      }
      {__mux2_} {
        set pin A0
      }
      {__s?dlclkp} {
        set pin CLK
      }
      {__(clk)?buf|__clkdlybuf|__dlygate} {
        set pin A
      }
      default {
        return {}
      }
    }
    set net [[$inst findITerm $pin] getNet]
  }
  return {}
}

proc clock_pin {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK_N]
  }
  return $pin
}

# Order entries {inst port falling x y members} in bands from the north,
# alternating direction from band to band
proc snake {entries band_height} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst port falling x y
    set band [expr {-($y / $band_height)}]
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $along $entry]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Put falling-edge flops ahead of rising-edge ones, keeping their order
proc falling_first {entries} {
  set falling {}
  set rising {}
  foreach entry $entries {
    if {[lindex $entry 2]} {
      lappend falling $entry
    } else {
      lappend rising $entry
    }
  }
  return [concat $falling $rising]
}

proc distance {a b} {
  return [expr {abs([lindex $a 3] - [lindex $b 3]) + abs([lindex $a 4] - [lindex $b 4])}]
}

# A chain must not end on a synchronizer's first stage: a flop whose data
# comes straight from a flop of another clock
proc crossing_capture {entry} {
  lassign $entry inst port
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {__s?e?df} [[[$iterm getInst] getMaster] getName]]} {
      set source [clock_source [clock_pin [$iterm getInst]]]
      return [expr {[lindex $source 0] ne $port}]
    }
  }
  return 0
}

proc flop_count {entries} {
  set count 0
  foreach entry $entries {
    incr count [llength [lindex $entry 5]]
  }
  return $count
}

# A register that reset makes known, so that the chain output is known in
# functional mode: an asynchronous reset or set pin on a live net, and a
# control register rather than a data register that may load unknown samples
proc known_after_reset {entry} {
  set inst [lindex $entry 0]
  if {![regexp {__sdf[rsb]} [[$inst getMaster] getName]]} {
    return 0
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_history\.(u_crossbar|g_bank)} $name] || [regexp {data|word|sample} [lindex [split $name .] end]]} {
    return 0
  }
  if {[regexp {^u_datapath\.} $name] && ![regexp {^u_datapath\.(valid|first|start|tag)_pipe} $name]} {
    return 0
  }
  foreach name {RESET_B SET_B} {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {__conb} [[[$iterm getInst] getMaster] getName]]} {
        return 0
      }
    }
  }
  return 1
}

# Follow the register's output through buffers and inverters, which timing-driven
# placement inserts before the stitch runs, to any port
proc drives_port {entry} {
  set nets [list [[[lindex $entry 0] findITerm Q] getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        return 1
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# A chain ends on a rising-edge core flop outside the synchronizers that reset
# makes known, takes no crossing and drives no port
proc chain_end_ok {entry core_port} {
  return [expr {[lindex $entry 1] eq $core_port && ![lindex $entry 2] && [llength [lindex $entry 5]] == 1 \
    && [known_after_reset $entry] && ![crossing_capture $entry] && ![drives_port $entry]}]
}

# Collect the scan flops with their clock tree and edge
set flops [dict create]
set total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^u_(core|rx|apb)_reset\.stage\[} [string map {\\ ""} [$inst getName]]]} {
    if {[regexp {__s(e?df|dl)} $master]} {
      error "scan_stitch: reset synchronizer flop [$inst getName] is a scan flop"
    }
    continue
  }
  if {![regexp {__se?df} $master]} {
    continue
  }
  set pin [clock_pin $inst]
  set source [clock_source $pin]
  if {$source eq {}} {
    error "scan_stitch: [$inst getName] has no clock from a port"
  }
  lassign $source port inverted
  set falling [expr {$inverted ^ ([[$pin getMTerm] getName] eq "CLK_N")}]
  lassign [$inst getLocation] x y
  dict set flops $inst [list $inst $port $falling $x $y [list $inst]]
  incr total
}

# Join each synchronizer's stages into one entry in stage order, so that a
# stage's scan output goes only to the next stage. A chain, a segment or a
# lockup latch that followed an inner stage would give that stage a second
# load, which the crossing checks reject.
set stages [dict create]
dict for {inst entry} $flops {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*u_sync\w*)\.stage\[(\d+)\]((?:\[\d+\])?)\$} $name -> prefix stage bit]} {
    dict set stages "$prefix$bit" $stage $inst
  }
}
dict for {key found} $stages {
  set members {}
  set ports {}
  set edges {}
  set sum_x 0
  set sum_y 0
  for {set stage 0} {$stage < [dict size $found]} {incr stage} {
    if {![dict exists $found $stage]} {
      error "scan_stitch: synchronizer $key has no stage $stage"
    }
    set inst [dict get $found $stage]
    lassign [dict get $flops $inst] - port falling x y
    lappend members $inst
    lappend ports $port
    lappend edges $falling
    incr sum_x $x
    incr sum_y $y
    dict unset flops $inst
  }
  if {[llength $members] < 2 || [llength [lsort -unique $ports]] != 1 || 1 in $edges} {
    error "scan_stitch: synchronizer $key has [llength $members] stages on [lsort -unique $ports]"
  }
  set count [llength $members]
  dict set flops [lindex $members end] [list [lindex $members end] $port 0 \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}] $members]
}
puts "scan_stitch: [dict size $stages] synchronizers stitched stage by stage"

# Sort the entries by clock tree
set trees [dict create]
dict for {inst entry} $flops {
  dict lappend trees [lindex $entry 1] $entry
}
if {![dict exists $trees $core_port]} {
  error "scan_stitch: no flops on $core_port"
}
dict for {port entries} $trees {
  puts "scan_stitch: [flop_count $entries] flops on $port"
}

# Split the core flops into columns by x, one column a chain
set core [lsort -integer -index 3 [dict get $trees $core_port]]
set core_count [llength $core]
set share [expr {double($total) / $chain_count}]
set column_right {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {min($core_count - 1, int(($chain + 1) * $core_count / $chain_count) - 1)}]
  lappend column_right [lindex $core $last 3]
}

# Give each other tree's flops, as one segment, to the column of its centre
set segments [lrepeat $chain_count {}]
set segment_size [lrepeat $chain_count 0]
dict for {port entries} $trees {
  if {$port eq $core_port} {
    continue
  }
  set sum_x 0
  foreach entry $entries {
    incr sum_x [lindex $entry 3]
  }
  set centre_x [expr {$sum_x / [llength $entries]}]
  set chain 0
  while {$chain < $chain_count - 1 && $centre_x > [lindex $column_right $chain]} {
    incr chain
  }
  set ordered [concat [snake [lsearch -all -inline -index 2 $entries 1] $band_height] \
    [snake [lsearch -all -inline -index 2 $entries 0] $band_height]]
  lset segments $chain [concat [lindex $segments $chain] [list $ordered]]
  lset segment_size $chain [expr {[lindex $segment_size $chain] + [flop_count $entries]}]
}

# Size the columns so that chains come out even
set counts {}
set next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain == $chain_count - 1} {
    set count [expr {$core_count - $next}]
  } else {
    set count [expr {int(round(($chain + 1) * $share)) - int(round($chain * $share)) \
      - [lindex $segment_size $chain]}]
  }
  if {$count < 2} {
    error "scan_stitch: chain $chain has room for $count core flops"
  }
  lappend counts $count
  incr next $count
}

# Give each column a register to end on. A column without one swaps its flop
# nearest the neighbour for the nearest such register that no other column
# has claimed, so that every chain ends on a known value.
set claimed [dict create]
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {$first + [lindex $counts $chain] - 1}]
  set found -1
  for {set index $last} {$index >= $first} {incr index -1} {
    if {[chain_end_ok [lindex $core $index] $core_port]} {
      set found $index
      break
    }
  }
  if {$found < 0} {
    puts "scan_stitch: chain $chain has no register to end on between x [lindex $core $first 3] and\
      [lindex $core $last 3]"
    for {set step 1} {$found < 0 && ($first - $step >= 0 || $last + $step < $core_count)} {incr step} {
      foreach index [list [expr {$last + $step}] [expr {$first - $step}]] {
        if {$index >= 0 && $index < $core_count && ![dict exists $claimed [lindex $core $index 0]] \
          && [chain_end_ok [lindex $core $index] $core_port]} {
          set found $index
          break
        }
      }
    }
    if {$found < 0} {
      error "scan_stitch: no register to end chain $chain on"
    }
    set give [expr {$found > $last ? $last : $first}]
    set moved [lindex $core $found]
    lset core $found [lindex $core $give]
    lset core $give $moved
    set found $give
    puts "scan_stitch: chain $chain takes [[lindex $moved 0] getName] to end on"
  }
  dict set claimed [lindex $core $found 0] $chain
  incr first [lindex $counts $chain]
}

# Fill the columns with core flops
set chains {}
set next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count [lindex $counts $chain]
  set column [lrange $core $next [expr {$next + $count - 1}]]
  incr next $count
  set order [falling_first [snake $column $band_height]]

  # insert each segment next to the nearest core flop, inside the chain
  foreach segment [lindex $segments $chain] {
    set best 0
    set best_distance -1
    set middle [lindex $segment [expr {[llength $segment] / 2}]]
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
      set here [distance [lindex $order $index] $middle]
      if {$best_distance < 0 || $here < $best_distance} {
        set best $index
        set best_distance $here
      }
    }
    set order [linsert $order [expr {$best + 1}] {*}$segment]
  }

  # end the chain on a core control register that reset makes known, which
  # takes no crossing, drives no port and belongs to no synchronizer
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set entry [lindex $order $index]
    if {[chain_end_ok $entry $core_port]} {
      break
    }
  }
  if {$index < 0} {
    error "scan_stitch: chain $chain has no core flop to end on"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  # start it on a core flop outside the synchronizers too; falling-edge flops
  # lead the column, so a synchronizer in front means there are none
  if {[llength [lindex $order 0 5]] > 1} {
    for {set index 1} {$index < [llength $order] - 1} {incr index} {
      set entry [lindex $order $index]
      if {[lindex $entry 1] eq $core_port && [llength [lindex $entry 5]] == 1} {
        break
      }
    }
    if {$index == [llength $order] - 1} {
      error "scan_stitch: chain $chain has no core flop to start on"
    }
    set order [concat [list [lindex $order $index]] [lreplace $order $index $index]]
  }
  lappend chains $order
}

# Wire the chains, with a lockup latch wherever a chain changes clock tree
set latch_low [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set latch_high [$db findMaster sky130_fd_sc_hd__dlxtp_1]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "scan_stitch: no port scan_in or scan_out for chain $chain"
  }
  set previous_net [$input getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in_$chain"]
    $input connect $previous_net
  }
  set previous {}
  foreach entry [lindex $chains $chain] {
    lassign $entry inst port
    if {$previous ne {} && [lindex $previous 1] ne $port} {
      set launch [clock_pin [lindex $previous 0]]
      if {[[$launch getMTerm] getName] eq "CLK"} {
        set latch [odb::dbInst_create $block $latch_low "scan_lockup_$latches"]
        [$latch findITerm GATE_N] connect [$launch getNet]
      } else {
        set latch [odb::dbInst_create $block $latch_high "scan_lockup_$latches"]
        [$latch findITerm GATE] connect [$launch getNet]
      }
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "scan_lockup_${latches}_q"]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation [expr {([lindex $previous 3] + [lindex $entry 3]) / 2}] \
        [expr {([lindex $previous 4] + [lindex $entry 4]) / 2}]
      $latch setPlacementStatus PLACED
      incr latches
    }
    foreach member [lindex $entry 5] {
      [$member findITerm SCD] connect $previous_net
      set q [$member findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "scan_q_[$member getId]"]
      }
      set previous_net [$q getNet]
    }
    set previous $entry
  }

  # move the scan output from its tie cell to the last flop
  set tied [$output getNet]
  $output disconnect
  $output connect $previous_net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $tied
  }
  puts "scan_stitch: chain $chain has [flop_count [lindex $chains $chain]] flops and ends on\
    [[lindex $chains $chain end 0] getName]"
}
global_connect
puts "scan_stitch: [llength $chains] chains, $latches lockup latches"
