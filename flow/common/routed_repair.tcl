source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] routed_repair_util.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]
load_design $::env(ROUTED_REPAIR_INPUT).odb 5_1_grt.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

unset_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
set_dont_use $::env(DONT_USE_CELLS)
set spef $::env(RESULTS_DIR)/$::env(ROUTED_REPAIR_INPUT).spef
read_corner_parasitics $spef

# CELLS AND NETS BEFORE REPAIR
# Each net's pins are kept by name, so that a net whose pins changed can be found later.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} name
  return $name
}

array set old_master {}
array set old_location {}
foreach inst [$block getInsts] {
  set old_master([$inst getName]) [[$inst getMaster] getName]
  set old_location([$inst getName]) [$inst getLocation]
}
array set old_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set old_pins([$net getName]) [net_pins $net]
  }
}

# A level may move clock pins on the extracted wires before the first round's repair. The
# nets it changes lose their wires below with those of the repair.
if {[info exists ::env(ROUTED_REPAIR_CLOCK_TCL)] && $::env(ROUTED_REPAIR_ROUND) == 1} {
  source $::env(ROUTED_REPAIR_CLOCK_TCL)
}

# A level may edit the netlist where the router left markers, in every round.
if {[info exists ::env(ROUTED_REPAIR_EDIT_TCL)]} {
  source $::env(ROUTED_REPAIR_EDIT_TCL)
}

# REPAIR
# Every net gets the placement estimate and the extraction is read over it again, so that
# only the nets that the repair makes or changes are timed on the estimate. Without it the
# resizer timed them with no wire at all (EST-0027), and setup repair missed what its new
# buffers cost. The estimate follows the edits above: made before them, it left the top's
# moved clock pins with mixed parasitics and repair stopped on EST-0104.
remove_fillers
estimate_changed_nets $spef

# A level may aim the routed repair closer to the slew limit than the earlier stages, so
# that it changes only the nets that the route took over the limit.
if {[info exists ::env(ROUTED_SLEW_MARGIN)]} {
  set ::env(SLEW_MARGIN) $::env(ROUTED_SLEW_MARGIN)
}
repair_design_helper
size_port_slew_drivers $::env(SLEW_MARGIN)

# Setup repair keeps the margin that hold buffers must leave. The slew buffers on the scan
# enable tree still came out about 12 ps slower once routed than on the estimate, which left
# nine clock gate enables up to 9.2 ps short.
repair_timing_helper -setup -setup_margin $::env(ROUTED_SETUP_SLACK_MARGIN)

set hold_args [list -hold -setup_margin $::env(ROUTED_SETUP_SLACK_MARGIN) -repair_tns 100 -verbose]
with_hold_cells repair_timing {*}$hold_args -hold_margin $::env(ROUTED_HOLD_SLACK_MARGIN)

# Registers clocked after the mean arrival can have less setup slack on their input paths
# than the hold margin asks for, and the first pass leaves them. A second aims at zero.
if {[sta::endpoint_violation_count min] > 0} {
  with_hold_cells repair_timing {*}$hold_args -hold_margin 0
}

# LEGALIZATION
# Only new and resized cells may move. A cell swapped to another threshold flavour keeps
# its footprint and its wires, so it stays locked too.
set added {}
set resized {}
set swapped 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists old_master($name)]} {
    lappend added $inst
    continue
  }
  set master [$inst getMaster]
  if {[$master getName] ne $old_master($name)} {
    if {[footprint $master] ne [footprint [[ord::get_db] findMaster $old_master($name)]]} {
      lappend resized $inst
      continue
    }
    incr swapped
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed 0
foreach name [array names old_master] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

array set placed_at {}
foreach inst [concat $added $resized] {
  set placed_at([$inst getName]) [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set displacement 0.0
foreach inst [concat $added $resized] {
  lassign $placed_at([$inst getName]) x0 y0
  lassign [$inst getLocation] x1 y1
  set displacement [expr {max($displacement, double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu)}]
}
set moved_locked 0
foreach inst $locked {
  if {[$inst getLocation] ne $old_location([$inst getName])} {
    incr moved_locked
  }
}

# WIRES OF CHANGED NETS
# A net whose pins changed, or that reaches a new or resized cell, loses its wires. Its old
# wires would end where a pin used to be.
array set changed_inst {}
foreach inst [concat $added $resized] {
  set changed_inst([$inst getName]) 1
}
set destroyed 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists old_pins($name)]} {
    incr new_nets
    continue
  }
  set touched [expr {[net_pins $net] ne $old_pins($name)}]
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
global_connect
reroute_unrouted_nets $::env(REPORTS_DIR)/congestion_route_repair.rpt

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
    incr unrouted
  }
}

set report [open $::env(REPORTS_DIR)/5_2_route_repair.rpt a]
set cells [array size old_master]
set changed [expr {[llength $added] + [llength $resized] + $removed}]
puts $report [format "cells added %d, resized %d, removed %d, of %d (%.2f%%)" \
  [llength $added] [llength $resized] $removed $cells [expr {100.0 * $changed / $cells}]]
puts $report "threshold swaps in place $swapped"
puts $report [format "largest move of a new or resized cell %.2f um, locked cells moved %d" \
  $displacement $moved_locked]
puts $report "wires removed $destroyed, new nets $new_nets, nets left to the router $unrouted"
puts $report [format "repair and global route %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
close $report

write_db $::env(RESULTS_DIR)/5_2_route_repair_grt.odb
