# OUTPUT REGISTER SLICES
# Each output register is fixed in the row beside its bit's west pins, near the
# east edge where its plane pin leaves. Global placement then draws the
# select between the pins and the register. Left free, the registers drifted up
# to 90 um along the strip, because the control logic in the middle fills about
# half of it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set site_width [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]
set edge_keepout [ord::microns_to_dbu 0.432]

proc row_of {y} {
  upvar core_bottom core_bottom row_height row_height
  return [expr {int(round(double($y - $core_bottom) / $row_height))}]
}

proc pin_y {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "slices.tcl: no port $name"
  }
  set box [$port getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Packs the instances side by side in one row, from x towards the east or west.
proc fix_in_row {insts row x direction} {
  upvar block block core_bottom core_bottom row_height row_height site_width site_width
  set rows [$block getRows]
  set orient [[lindex $rows $row] getOrient]
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    if {$direction eq "west"} {
      set x [expr {$x - $width}]
    }
    $inst setOrient $orient
    $inst setLocation $x [expr {$core_bottom + $row * $row_height}]
    $inst setPlacementStatus FIRM
    if {$direction eq "east"} {
      set x [expr {$x + $width}]
    }
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "slices.tcl: no register $name"
  }
  return $inst
}

# Instance names keep the RTL's escaped brackets.
proc register {prefix index} {
  return [find_inst "${prefix}\\\[$index\\\]\$_DFF_P_"]
}

# DATA LANES
set requesters 0
foreach port [$block getBTerms] {
  if {[string match {req_push*} [$port getName]]} {
    incr requesters
  }
}
set last [expr {$requesters - 1}]
set east_end [expr {$core_right - $edge_keepout}]
set fixed 0
for {set g 0} {$g < 4} {incr g} {
  for {set k 0} {$k < 64} {incr k} {
    set top [pin_y "in_data\[[expr {$g * 64 + $k}]\]"]
    set bottom [pin_y "in_data\[[expr {$last * 256 + $g * 64 + $k}]\]"]
    set insts {}
    for {set p 3} {$p >= 0} {incr p -1} {
      lappend insts [register "g_lane\\\[$g\\\].u_lane.out_bits" [expr {$p * 64 + $k}]]
    }
    fix_in_row $insts [row_of [expr {($top + $bottom) / 2}]] $east_end west
    incr fixed 4
  }
}

# SIDEBAND
for {set k 0} {$k < 16} {incr k} {
  set top [pin_y "in_sb\[$k\]"]
  set bottom [pin_y "in_sb\[[expr {$last * 16 + $k}]\]"]
  set insts {}
  for {set p 3} {$p >= 0} {incr p -1} {
    lappend insts [register "u_lane_sb.out_bits" [expr {$p * 16 + $k}]]
  }
  fix_in_row $insts [row_of [expr {($top + $bottom) / 2}]] $east_end west
  incr fixed 4
}

# LOAD FIGURE BANDS
# Each band's registers stand at its west pins, four to a row, because the
# ingress takes them with little more than their clock-to-output. A port
# without a register must be a constant bit (the holder count needs fewer
# bits than it is given).
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_constant {net} {
  set driver [driver_of $net]
  while {$driver ne "NULL" && [string match {BUF*} [[$driver getMaster] getName]]} {
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  return [expr {$driver ne "NULL" && [string match {TIE*} [[$driver getMaster] getName]]}]
}

# Load-figure bits per lane band, from the ports.
set band_bits 0
foreach port [$block getBTerms] {
  if {[string match {plane_load*} [$port getName]]} {
    incr band_bits
  }
}
set band_bits [expr {$band_bits / 4}]

set west_start [expr {$core_left + $edge_keepout}]
for {set g 0} {$g < 4} {incr g} {
  for {set start 0} {$start < $band_bits} {incr start 4} {
    set insts {}
    for {set index [expr {$g * $band_bits + $start}]} {$index < $g * $band_bits + $start + 4} {incr index} {
      set inst [$block findInst "u_load.plane_load\\\[$index\\\]\$_SDFF_PN0_"]
      if {$inst ne "NULL"} {
        lappend insts $inst
      } elseif {![is_constant [[$block findBTerm "plane_load\[$index\]"] getNet]]} {
        error "slices.tcl: plane_load\[$index\] has no register of its own"
      }
    }
    fix_in_row $insts [row_of [pin_y "plane_load\[[expr {$g * $band_bits + $start + 2}]\]"]] $west_start east
    incr fixed [llength $insts]
  }
}

# GRANT RETURN
# The grant, reject and take registers of each requester stand at their pins
# in their port's band, for the same reason.
foreach port [$block getBTerms] {
  if {![string match {xb_reject*} [$port getName]]} continue
  set index [string range [$port getName] [string length "xb_reject\["] end-1]
  set insts {}
  foreach name [list "xb_grant\[$index\]" "xb_reject\[$index\]" "xb_take\[$index\]"] {
    set driver [driver_of [[$block findBTerm $name] getNet]]
    while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      set driver [driver_of [[$driver findITerm A] getNet]]
    }
    if {$driver eq "NULL" || ![[$driver getMaster] isSequential]} {
      error "slices.tcl: $name has no register of its own"
    }
    lappend insts $driver
  }
  fix_in_row $insts [row_of [pin_y "xb_reject\[$index\]"]] $west_start east
  incr fixed [llength $insts]
}

puts "Fixed registers: $fixed"
