# SCAN CHAIN STITCHING
# Chains are cut from the globally placed flops: the die is split into as many vertical strips
# as chains, with equal flop counts, and each strip is walked as a serpentine of 5.4 um rows.
# Where the chain's ports are already placed, the strip is walked as a loop that leaves and
# returns at the height of its ports, so the last flop sits beside scan_out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set first_port 0
if {[info exists ::env(SCAN_CHAIN_OFFSET)] && $::env(SCAN_CHAIN_OFFSET) ne ""} {
  set first_port $::env(SCAN_CHAIN_OFFSET)
}
set sync_patterns {}
if {[info exists ::env(SCAN_SYNC_FIRST_STAGE)]} {
  set sync_patterns $::env(SCAN_SYNC_FIRST_STAGE)
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF([HL])} [[$inst getMaster] getName] -> edge]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y $edge]
  }
}
if {[llength $flops] < $chains} {
  error "scan_stitch.tcl: [llength $flops] scan flops for $chains chains"
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set row_height [expr {round(5.4 * $dbu)}]

# EAST GROUP
# At the top no horizontal layer crosses the crossbar strip, so the flops east
# of it get chains of their own and no chain link has to cross the strip.
set strips {}
if {[info exists ::env(SCAN_EAST_OF)] && $::env(SCAN_EAST_OF) ne ""} {
  set divider [$block findInst $::env(SCAN_EAST_OF)]
  if {$divider eq "NULL"} {
    error "scan_stitch.tcl: no instance $::env(SCAN_EAST_OF)"
  }
  set east_edge [[$divider getBBox] xMax]
  set east_chains $::env(SCAN_EAST_CHAINS)
  set west_flops {}
  set east_flops {}
  foreach flop $flops {
    if {[lindex $flop 1] > $east_edge} {
      lappend east_flops $flop
    } else {
      lappend west_flops $flop
    }
  }
  foreach {group count} [list $west_flops [expr {$chains - $east_chains}] $east_flops $east_chains] {
    set size [llength $group]
    if {$size < $count} {
      error "scan_stitch.tcl: $size scan flops for $count chains"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend strips [lrange $group [expr {$index * $size / $count}] [expr {($index + 1) * $size / $count - 1}]]
    }
  }
} else {
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend strips [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  }
}

proc is_sync_first_stage {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc find_port {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  return $port
}

proc port_centre {port} {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    return {}
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc closest {flops x y} {
  set distance inf
  foreach flop $flops {
    set distance [expr {min($distance, abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y))}]
  }
  return $distance
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set port_index [expr {$first_port + $chain}]
  set scan_in [find_port $block "scan_in\[$port_index\]"]
  set scan_out [find_port $block "scan_out\[$port_index\]"]
  set strip [lindex $strips $chain]

  # Loop split
  # The strip is halved by x rank, because global placement stacks many flops on the
  # core edge. The chain leaves the ports' height along the near half, returns along the
  # other half, and closes from the side with the nearer flop. Ports beside the strip face
  # its near half. For ports below or above it, the near half holds the nearest flop.
  set in_centre [port_centre $scan_in]
  set out_centre [port_centre $scan_out]
  set looped [expr {[llength $in_centre] && [llength $out_centre]}]
  if {$looped} {
    set port_x [expr {([lindex $in_centre 0] + [lindex $out_centre 0]) / 2}]
    set port_y [expr {([lindex $in_centre 1] + [lindex $out_centre 1]) / 2}]
    set by_x [lsort -integer -index 1 $strip]
    set half [expr {[llength $by_x] / 2}]
    set low_half [lrange $by_x 0 [expr {$half - 1}]]
    set high_half [lrange $by_x $half end]
    if {$port_x <= [lindex $by_x 0 1] || $port_x >= [lindex $by_x end 1]} {
      set near_low [expr {$port_x <= [lindex $by_x 0 1]}]
    } else {
      set near_low [expr {[closest $low_half $port_x $port_y] <= [closest $high_half $port_x $port_y]}]
    }
    if {$near_low} {
      set near_half $low_half
    } else {
      set near_half $high_half
    }
    set near {}
    set gap_below inf
    set gap_above inf
    foreach flop $near_half {
      set y [lindex $flop 2]
      dict set near [lindex $flop 0] 1
      if {$y < $port_y} {
        set gap_below [expr {min($gap_below, $port_y - $y)}]
      } else {
        set gap_above [expr {min($gap_above, $y - $port_y)}]
      }
    }
    set direction [expr {$gap_above < $gap_below ? -1 : 1}]
  }

  # Serpentine order, with falling-edge flops last so that no lockup is needed
  set keyed {}
  foreach flop $strip {
    lassign $flop inst x y edge
    set row [expr {$y / $row_height}]
    set along [expr {$row % 2 ? -$x : $x}]
    set leg 0
    if {$looped} {
      if {![dict exists $near $inst]} {
        set leg 1
        set row [expr {-$direction * $row}]
      } else {
        if {($y < $port_y) == ($direction > 0)} {
          set leg 2
        }
        set row [expr {$direction * $row}]
      }
    }
    lappend keyed [list [expr {$edge eq "L"}] $leg $row $along $inst]
  }
  set keyed [lsort -integer -index 3 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set order {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend order [lindex $item 4]
  }

  # A synchronizer's first stage must not drive scan_out directly.
  if {[is_sync_first_stage [lindex $order end] $sync_patterns]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      set candidate [lindex $order $index]
      if {![is_sync_first_stage $candidate $sync_patterns]} {
        set order [concat [lreplace $order $index $index] [list $candidate]]
        break
      }
    }
  }

  # Scan input port to the first flop
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port_index\]"]
    $scan_in connect $net
  }
  [[lindex $order 0] findITerm SI] connect $net

  # Flop to flop, QN into SI, so that the chain inverts at every stage
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [lindex $order [expr {$index - 1}]]
    set output [$previous findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${port_index}_$index"]
      $output connect $net
    }
    [[lindex $order $index] findITerm SI] connect $net
  }

  # Last flop to the scan output port, which the RTL ties low
  set old_net [$scan_out getNet]
  set last_output [[lindex $order end] findITerm QN]
  set net [$last_output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain${port_index}_end"]
    $last_output connect $net
  }
  # The last flop's output may also feed logic, so the port gets a buffer of its own.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$port_index"]
  lassign [[lindex $order end] getLocation] flop_x flop_y
  $buffer setLocation $flop_x $flop_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_net_$port_index"]
  [$buffer findITerm Y] connect $port_net
  $scan_out disconnect
  $scan_out connect $port_net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set pins [$old_net getITerms]
    if {[llength $pins] == 1} {
      set tie [[lindex $pins 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  puts "Scan chain $port_index: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
