# PARASITICS AND FIGURES
# Every corner reads the same extraction, as the final report does. The SDC is read again
# between two reads of the SPEF, so that the port budgets count from the routed mean clock
# arrival and the port loads are timed on the extracted nets. A level's own repair settings
# (ROUTED_REPAIR_SETUP_TCL) follow, for the measurements as for the repair.
proc read_corner_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  source $::env(BLOCK_SDC)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set_propagated_clock [all_clocks]
  if {[info exists ::env(ROUTED_REPAIR_SETUP_TCL)]} {
    source $::env(ROUTED_REPAIR_SETUP_TCL)
  }
}

# ESTIMATE FOR CHANGED NETS
# The nets that a repair makes or changes are timed on the placement estimate, at the
# resistance and capacitance per micron of routed signal wire. Over the 196 mm of routed signal
# wire of the ingress in commit 3b1587d the extraction gave 51 ohm/um and 0.194 fF/um, against
# the platform's 32 ohm/um and 0.173 fF/um, and with the platform's values a repaired scan
# enable path came out 33 ps slower once routed than the resizer had timed it.
proc estimate_changed_nets {spef} {
  set_wire_rc -signal -resistance 0.0510 -capacitance 0.194
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# REROUTE
# The nets without wires get their guides from a full global route of the routed database,
# which routes only those nets and takes every routed net's wires as obstructions. The
# incremental route detoured them: in the ingress round of commit 3b1587d its 503 nets took
# 28,318 um of guides against 11,221 um of half-perimeter, an 18 um two-pin net went 50 um
# north and back, and setup fell from +0.4 to -91.7 ps once routed. The free tracks between
# routed wires are real, so the layer adjustments are set to zero for this route and put back
# after it (15,183 um for the same nets). No routed net can make room, so congestion is
# allowed and left to the detailed router.
proc reroute_unrouted_nets {congestion_report} {
  set adjustments {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] == 0} continue
    lappend adjustments $layer [$layer getLayerAdjustment]
    $layer setLayerAdjustment 0.0
  }
  global_route -allow_congestion {*}[env_var_or_empty ROUTED_REPAIR_GRT_ARGS] -verbose \
    -congestion_report_file $congestion_report
  foreach {layer adjustment} $adjustments {
    $layer setLayerAdjustment $adjustment
  }
}

proc measure {when report} {
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      dict set figures $corner $side worst $worst
      dict set figures $corner $side total $total
      puts $report [format "%-6s %-4s %-5s worst %7.1f ps  total %9.1f ps" $when $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
    }
  }
  dict set figures setup_endpoints [sta::endpoint_violation_count max]
  dict set figures hold_endpoints [sta::endpoint_violation_count min]
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  puts $report [format "%-6s endpoints missing setup %d, hold %d" $when \
    [dict get $figures setup_endpoints] [dict get $figures hold_endpoints]]
  puts $report [format "%-6s slew violations %d, capacitance violations %d" $when \
    [dict get $figures slew] [dict get $figures capacitance]]
  flush $report
  report_check_types -max_slew -max_capacitance -violators
  return $figures
}

proc save_state {name value} {
  set state [open $::env(RESULTS_DIR)/5_2_route_repair_state.tcl a]
  puts $state [list set $name $value]
  close $state
}

proc count_markers {report} {
  set markers 0
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
  return $markers
}

# OUTPUT PORTS
# repair_design leaves a slew miss at an output port's own pin: in the top of commit 7bde5d8
# both rounds kept scan_out[11] at 141.6 ps and scan_out[9] at 125.7 ps, each a 90 um net
# from its port buffer down the spine, while they repaired every other slew. The buffer that
# drives such a port is sized up one step at a time, at most six, until the port meets its
# limit less the margin. Returns the number of steps taken.
proc port_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[llength $line] < 4 || ![string match *VIOLATED* $line]} continue
    set port [get_ports -quiet [lindex $line 0]]
    if {$port eq "" || [get_property $port direction] ne "output"} continue
    dict set found [get_full_name $port] [lindex $line 1]
  }
  return $found
}

proc port_slew {port} {
  return [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
}

proc size_port_slew_drivers {margin_percent} {
  set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
  set sized 0
  dict for {name limit} [port_slew_violators] {
    set port [get_ports $name]
    set target [expr {$limit * (1.0 - $margin_percent / 100.0)}]
    set net [[sta::sta_to_db_port $port] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} continue
    set slew [port_slew $port]
    for {set step 0} {$step < 6 && $slew > $target} {incr step} {
      if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [[$driver getMaster] getName] -> cell flavour]} break
      set index [lsearch -exact $ladder $cell]
      if {$index < 0 || $index == [llength $ladder] - 1} break
      replace_cell [get_cells [$driver getName]] [lindex $ladder [expr {$index + 1}]]_$flavour
      incr sized
      set slew [port_slew $port]
    }
    puts [format "Port %s: driver %s now %s, slew %.1f against %.1f" $name [$driver getName] \
      [[$driver getMaster] getName] $slew $target]
  }
  return $sized
}

# Where the wire from the port's driver to its pin sets the slew, a larger driver does not
# help (the ingress's scan_out[0] stayed at 126 ps with BUFx12 on its global route, and the
# crossbar ECO's hq_group[0] is a BUFx2 32 um from its pin). Each output port over its limit
# gets a new buffer inside the core beside its pin, so that the old driver sees one input pin
# in place of the port load. A caller may also pass ports (name and limit) that it found over
# their limits on extracted wires, since a port whose driver has changed since is timed on the
# estimate. Returns the number of buffers added.
proc buffer_port_slews {buffer_cell inset {ports {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set inset [expr {round($inset * $dbu)}]
  set added 0
  dict for {name limit} [dict merge $ports [port_slew_violators]] {
    set bterm [sta::sta_to_db_port [get_ports $name]]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] != 1} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name port_buffer_$added -net_name port_net_$added
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        puts [format "Port %s: buffer %s at %.2f %.2f" $name [[$iterm getInst] getName] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
    incr added
  }
  return $added
}
