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
  global eco_master eco_location eco_orient eco_pins
  array unset eco_master
  array unset eco_location
  array unset eco_orient
  array unset eco_pins
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set eco_master([$inst getName]) [[$inst getMaster] getName]
    set eco_location([$inst getName]) [$inst getLocation]
    set eco_orient([$inst getName]) [$inst getOrient]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set eco_pins([$net getName]) [eco_net_pins $net]
    }
  }
}

# Places in the base, against which a later round's moves are measured
proc eco_origin {path} {
  global eco_origin eco_origin_master
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set eco_origin([$inst getName]) [$inst getLocation]
    if {[eco_is_logic $inst]} {
      set eco_origin_master([$inst getName]) [[$inst getMaster] getName]
    }
  }
  odb::dbDatabase_destroy $db
}

# Logic cells, as the share of changed cells counts them: no taps, fill or macros
proc eco_is_logic {inst} {
  return [expr {[lsearch -exact {CORE CORE_TIEHIGH CORE_TIELOW} [[$inst getMaster] getType]] >= 0}]
}

# Changes that the share limit leaves, counted against the base
proc eco_budget {share} {
  global eco_origin_master
  set spent 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![eco_is_logic $inst]} continue
    set name [$inst getName]
    if {![info exists eco_origin_master($name)] || [[$inst getMaster] getName] ne $eco_origin_master($name)} {
      incr spent
    }
  }
  set budget [expr {int(floor($share * [array size eco_origin_master])) - $spent}]
  puts "ECO changes against the base $spent, left within [expr {100.0 * $share}]% $budget"
  return $budget
}

proc eco_move {inst} {
  global eco_origin eco_location
  set name [$inst getName]
  if {[info exists eco_origin($name)]} {
    lassign $eco_origin($name) x0 y0
  } else {
    lassign $eco_location($name) x0 y0
  }
  lassign [$inst getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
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
# Only new and resized cells may move. Swapped and unchanged cells stay locked. A resized cell
# that the legalizer takes further than the move limit gets its old master back at its old
# place and orientation, locked, and the new cells are legalized around it again. The
# legalizer may have flipped it, and a cell left flipped on its old row has its supply pins
# on the wrong rails (PSM-0069 in the final report). Each keep-out box (in database units) is
# a placement blockage while the cells are legalized, and is gone before the placement check,
# which would fail the unchanged cells under it.
proc eco_legalize {changes limit {keepouts {}}} {
  global eco_master eco_location eco_orient
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set locked {}
  foreach inst [concat [dict get $changes kept] [dict get $changes swapped]] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set blockages {}
  foreach box $keepouts {
    lappend blockages [odb::dbBlockage_create $block {*}$box]
  }
  detailed_placement

  set reverted 0
  foreach inst [dict get $changes resized] {
    if {[eco_move $inst] > $limit * $dbu} {
      lassign $eco_location([$inst getName]) x0 y0
      $inst swapMaster [[ord::get_db] findMaster $eco_master([$inst getName])]
      $inst setOrient $eco_orient([$inst getName])
      $inst setLocation $x0 $y0
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      incr reverted
    }
  }
  if {$reverted} {
    puts "Resized cells returned to their old master and place: $reverted"
    detailed_placement
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $reverted
}

# Largest move of a cell that was there at the start, in um (Manhattan), from its base place
# where the base is read
proc eco_largest_move {} {
  global eco_location
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set largest 0.0
  set worst ""
  foreach name [array names eco_location] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set move [expr {double([eco_move $inst]) / $dbu}]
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
proc eco_report {changes reverted wires start} {
  global eco_master
  set cells [array size eco_master]
  set added [llength [dict get $changes added]]
  set resized [expr {[llength [dict get $changes resized]] + [llength [dict get $changes swapped]]}]
  lassign [eco_largest_move] move mover
  set report [open $::env(REPORTS_DIR)/5_2_route_repair.rpt a]
  puts $report [format "ECO cells added %d, resized %d (%d threshold swaps), removed %d, of %d (%.2f%%)" \
    $added $resized [llength [dict get $changes swapped]] [llength [dict get $changes removed]] $cells \
    [expr {100.0 * ($added + $resized) / $cells}]]
  puts $report [format "ECO largest move of an existing cell %.2f um (%s), resized cells returned %d" \
    $move $mover $reverted]
  puts $report "ECO wires removed [lindex $wires 0], new nets [lindex $wires 1]"
  puts $report [format "ECO repair and global route %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
  close $report
}

# The net of a pin or port, by the name that the checks print. Brackets in instance names are
# literal, while a port's are its bus index.
proc eco_net_of {name} {
  if {[string first / $name] < 0} {
    set port [get_ports -quiet $name]
    return [expr {$port eq "" ? "NULL" : [[sta::sta_to_db_port $port] getNet]}]
  }
  set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
  return [expr {$pin eq "" ? "NULL" : [[sta::sta_to_db_pin $pin] getNet]}]
}

# SLEW BUDGET
# Nets with a slew violation are ranked by their worst slack. All but the worst count are
# held for the next slew pass, which then repairs only those. Returns the held nets.
proc eco_hold_slew_nets {count} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[llength $line] < 4 || ![string match *VIOLATED* $line]} continue
    set net [eco_net_of [lindex $line 0]]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    set name [$net getName]
    set slack [lindex $line 3]
    if {![info exists worst($name)] || $slack < $worst($name)} {
      set worst($name) $slack
      set object($name) $net
    }
  }
  set ranked [lsort -real -stride 2 -index 1 [array get worst]]
  set held {}
  foreach {name slack} [lrange $ranked [expr {2 * $count}] end] {
    lappend held $object($name)
  }
  foreach net $held {
    $net setDoNotTouch 1
  }
  puts "Slew nets [array size worst], repaired at most $count, held [llength $held]"
  return $held
}

# DRIVERS OF SLEWS LEFT
# repair_design leaves output port nets whose slew at the pin is set by the port buffer
# (hq_group of the crossbar). Each buffer or inverter that drives a pin still over the limit
# is sized up one step in its own flavour, up to three times.
set eco_ladders {
  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
  {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}

proc eco_size_slew_drivers {} {
  global eco_ladders
  set sized 0
  for {set step 0} {$step < 3} {incr step} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    array unset drivers
    foreach line [split $text "\n"] {
      if {[llength $line] < 4 || ![string match *VIOLATED* $line]} continue
      set net [eco_net_of [lindex $line 0]]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set drivers([[$iterm getInst] getName]) [$iterm getInst]
        }
      }
    }
    set changed 0
    foreach {name inst} [array get drivers] {
      if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> cell flavour]} continue
      foreach ladder $eco_ladders {
        set index [lsearch -exact $ladder $cell]
        if {$index < 0 || $index == [llength $ladder] - 1} continue
        set master [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]_$flavour]
        if {$master ne "NULL"} {
          $inst swapMaster $master
          incr changed
        }
      }
    }
    incr sized $changed
    if {!$changed} break
  }
  puts "Slew drivers sized up: $sized"
  return $sized
}


# REGISTER DRIVERS OF SLEWS LEFT
# A register cannot be sized, because the scan flops are barred from the resizer, and
# repair_design leaves its net over the limit when the wire is short. A net whose register
# driver is over the given limit gets a buffer beside that register, which then drives the
# buffer alone.
proc eco_buffer_register_slews {limit buffer_cell} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {[llength $line] < 4 || ![string match *VIOLATED* $line]} continue
    set net [eco_net_of [lindex $line 0]]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        dict set nets [$net getName] $iterm
      }
    }
  }

  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  dict for {name driver} $nets {
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [string map {\[ \\\[ \] \\\]} $name]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_register_buffer_$added -net_name eco_register_net_$added
    puts "Register slew: [$driver getName] drives eco_register_buffer_$added"
    incr added
  }
  puts "Register slew buffers: $added"
  return $added
}
