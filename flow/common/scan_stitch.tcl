# SCAN CHAIN STITCHING
# Chains are cut from the globally placed flops: the die is split into as many vertical strips
# as chains, with equal flop counts, and each strip is walked as a serpentine of 5.4 um rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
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

for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $total / $chains}] \
    [expr {($chain + 1) * $total / $chains - 1}]]

  # Serpentine order, with falling-edge flops last so that no lockup is needed
  set keyed {}
  foreach flop $strip {
    lassign $flop inst x y edge
    set row [expr {$y / $row_height}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$edge eq "L"}] $row $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend order [lindex $item 3]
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
  set scan_in [find_port $block "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  [[lindex $order 0] findITerm SI] connect $net

  # Flop to flop, QN into SI, so that the chain inverts at every stage
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [lindex $order [expr {$index - 1}]]
    set output [$previous findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_$index"]
      $output connect $net
    }
    [[lindex $order $index] findITerm SI] connect $net
  }

  # Last flop to the scan output port, which the RTL ties low
  set scan_out [find_port $block "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  set last_output [[lindex $order end] findITerm QN]
  set net [$last_output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain${chain}_end"]
    $last_output connect $net
  }
  $scan_out disconnect
  $scan_out connect $net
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
  puts "Scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
