# CELLS AND NETS AT THE START
# Each net's pins are kept by name, so that a net whose pins changed can be found later.
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_footprint {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} name
  return $name
}

proc eco_snapshot {} {
  global eco_master eco_location eco_pins
  array unset eco_master
  array unset eco_location
  array unset eco_pins
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set eco_master([$inst getName]) [[$inst getMaster] getName]
    set eco_location([$inst getName]) [$inst getLocation]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set eco_pins([$net getName]) [eco_net_pins $net]
    }
  }
}

# CHANGES
# A cell swapped to another threshold flavour keeps its footprint and its wires, but it
# counts as resized against the share of changed cells.
proc eco_changes {} {
  global eco_master
  set block [ord::get_db_block]
  set added {}
  set resized {}
  set swapped {}
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![info exists eco_master($name)]} {
      lappend added $inst
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master eq $eco_master($name)} {
      lappend kept $inst
    } elseif {[eco_footprint $master] eq [eco_footprint $eco_master($name)]} {
      lappend swapped $inst
    } else {
      lappend resized $inst
    }
  }
  set removed {}
  foreach name [array names eco_master] {
    if {[$block findInst $name] eq "NULL"} {
      lappend removed $name
    }
  }
  return [dict create added $added resized $resized swapped $swapped kept $kept removed $removed]
}

# LEGALIZATION
# Only new and resized cells may move. Swapped and unchanged cells stay locked.
proc eco_legalize {changes} {
  set locked {}
  foreach inst [concat [dict get $changes kept] [dict get $changes swapped]] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Largest move of a cell that was there at the start, in um (Manhattan)
proc eco_largest_move {} {
  global eco_location
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set largest 0.0
  set worst ""
  foreach name [array names eco_location] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $eco_location($name) x0 y0
    lassign [$inst getLocation] x1 y1
    set move [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    if {$move > $largest} {
      set largest $move
      set worst $name
    }
  }
  return [list $largest $worst]
}

# WIRES OF CHANGED NETS
# A net whose pins changed, or that reaches a new or resized cell, loses its wires, and
# the router takes it again from the incremental global route.
proc eco_clear_wires {changes} {
  global eco_pins
  set block [ord::get_db_block]
  foreach inst [concat [dict get $changes added] [dict get $changes resized]] {
    set changed_inst([$inst getName]) 1
  }
  set destroyed 0
  set new_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![info exists eco_pins($name)]} {
      incr new_nets
      continue
    }
    set touched [expr {[eco_net_pins $net] ne $eco_pins($name)}]
    foreach iterm [$net getITerms] {
      if {[info exists changed_inst([[$iterm getInst] getName])]} {
        set touched 1
      }
    }
    if {$touched && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return [list $destroyed $new_nets]
}

# REPORT
proc eco_report {changes wires start} {
  global eco_master
  set cells [array size eco_master]
  set added [llength [dict get $changes added]]
  set resized [expr {[llength [dict get $changes resized]] + [llength [dict get $changes swapped]]}]
  lassign [eco_largest_move] move mover
  set report [open $::env(REPORTS_DIR)/5_2_route_repair.rpt a]
  puts $report [format "ECO cells added %d, resized %d (%d threshold swaps), removed %d, of %d (%.2f%%)" \
    $added $resized [llength [dict get $changes swapped]] [llength [dict get $changes removed]] $cells \
    [expr {100.0 * ($added + $resized) / $cells}]]
  puts $report [format "ECO largest move of an existing cell %.2f um (%s)" $move $mover]
  puts $report "ECO wires removed [lindex $wires 0], new nets [lindex $wires 1]"
  puts $report [format "ECO repair and global route %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
  close $report
}
