source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] routed_repair_util.tcl]

# Extraction writes its own data into the database, and the detailed router then took the
# wires of untouched nets for broken ones (about 356,000 markers in its first round). Each
# extraction therefore has a session of its own, and no database is written here.
set step $::env(ROUTED_REPAIR_STEP)
set layout [dict get [list before $::env(ROUTED_REPAIR_INPUT) after 5_2_route_repaired] $step]
load_design $layout.odb 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$layout.spef
file delete $::env(DESIGN_NAME).totCap
read_corner_parasitics $::env(RESULTS_DIR)/$layout.spef

if {$step eq "before"} {
  file delete $::env(RESULTS_DIR)/5_2_route_repair_state.tcl $::env(RESULTS_DIR)/5_2_route_repair.kept
  set round $::env(ROUTED_REPAIR_ROUND)
  set report [open $::env(REPORTS_DIR)/5_2_route_repair.rpt [expr {$round == 1 ? "w" : "a"}]]
  puts $report "round $round, from $layout.odb"
  set before [measure before $report]
  save_state before $before

  # Markers the input already had, from the router's report of the route it came from. The
  # first round's count is also the count that the last kept round must not exceed.
  set drc_report [expr {$round == 1 ? "5_route_drc.rpt" : "5_2_route_repair_drc.rpt"}]
  set markers_before [count_markers $::env(REPORTS_DIR)/$drc_report]
  save_state markers_before $markers_before
  if {$round == 1} {
    file delete $::env(RESULTS_DIR)/5_2_route_repair.kept_any
    set channel [open $::env(RESULTS_DIR)/5_2_route_repair_markers.txt w]
    puts $channel $markers_before
    close $channel
  }
  puts $report "before router markers $markers_before"

  # A layout that meets every class has nothing to repair, and a repair costs it a reroute.
  file delete $::env(RESULTS_DIR)/5_2_route_repair.clean
  set clean [expr {$markers_before == 0}]
  foreach figure {setup_endpoints hold_endpoints slew capacitance} {
    if {[dict get $before $figure] > 0} {
      set clean 0
    }
  }
  if {$clean} {
    puts $report "nothing to repair, the round is skipped"
    close [open $::env(RESULTS_DIR)/5_2_route_repair.clean w]
  }
  close $report
  exit
}

set report [open $::env(REPORTS_DIR)/5_2_route_repair.rpt a]
set after [measure after $report]
source $::env(RESULTS_DIR)/5_2_route_repair_state.tcl

# VERDICT
# A round is judged by the sign-off classes: setup and hold at each corner (total negative
# slack), slew and capacitance counts, and router markers. It is kept when no class gets
# worse and at least one gets better. A worst slack may lose up to
# ROUTED_REPAIR_WORST_LOSS ps when the total of its corner and side improves, since a round
# that clears most of a class can shift its worst endpoint by a few ps; the next round
# works on what is left. Markers may rise in a round that another round follows, because
# its route works on them again. The last kept round must leave no more markers than the
# router's own route had, unless that route already failed the routing class: then up to
# twice its count is kept, since the class fails either way. The top's routed repair was
# undone for 8 markers against 6, all M6 shorts with the pass-over bands, while it took
# setup from -53.8 to -0.9 ps and the slews over the limit from 190 to 5.
set rounds [expr {[info exists ::env(ROUTED_REPAIR_ROUNDS)] ? $::env(ROUTED_REPAIR_ROUNDS) : 1}]
set last [expr {$::env(ROUTED_REPAIR_ROUND) >= $rounds}]
set channel [open $::env(RESULTS_DIR)/5_2_route_repair_markers.txt]
set markers_first [string trim [read $channel]]
close $channel
set worst_loss [expr {[info exists ::env(ROUTED_REPAIR_WORST_LOSS)] ? $::env(ROUTED_REPAIR_WORST_LOSS) : 0}]

set reasons {}
set gains {}
if {!$routed} {
  lappend reasons "unrouted nets"
}
set marker_limit [expr {$markers_first > 0 ? 2 * $markers_first : 0}]
if {$last && $markers > $marker_limit} {
  lappend reasons "router markers from $markers_before to $markers in the last round, $markers_first unrepaired"
} elseif {$markers > $markers_before} {
  puts $report "router markers from $markers_before to $markers, left to the next round"
} elseif {$markers < $markers_before} {
  lappend gains "router markers from $markers_before to $markers"
}
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set check "$corner [expr {$side eq "max" ? "setup" : "hold"}]"
    set was_total [dict get $before $corner $side total]
    set now_total [dict get $after $corner $side total]
    if {$now_total < $was_total} {
      lappend reasons "$check total slack from $was_total to $now_total ps"
    } elseif {$now_total > $was_total} {
      lappend gains "$check total slack from $was_total to $now_total ps"
    }
    set was [dict get $before $corner $side worst]
    set now [dict get $after $corner $side worst]
    set allowed [expr {$now_total > $was_total ? $worst_loss : 0}]
    if {$now < 0 && $now < $was - $allowed} {
      lappend reasons "$check worst slack from $was to $now ps"
    }
  }
}
foreach figure {slew capacitance} {
  set was [dict get $before $figure]
  set now [dict get $after $figure]
  if {$now > $was} {
    lappend reasons "$figure violations from $was to $now"
  } elseif {$now < $was} {
    lappend gains "$figure violations from $was to $now"
  }
}
if {![llength $gains]} {
  lappend reasons "no class improved"
}

if {[llength $reasons]} {
  puts $report "repair not kept: [join $reasons {, }]"
  # A kept earlier round whose markers the router could not bring back down is undone.
  if {$last && [file exists $::env(RESULTS_DIR)/5_2_route_repair.kept_any] && $markers_before > $marker_limit} {
    puts $report "earlier rounds undone: router markers $markers_before against $markers_first unrepaired"
    file copy -force $::env(RESULTS_DIR)/5_2_route_unrepaired.odb $::env(RESULTS_DIR)/5_2_route.odb
  }
} else {
  puts $report "repair kept: [join $gains {, }]"
  file copy -force $::env(RESULTS_DIR)/5_2_route_repaired.odb $::env(RESULTS_DIR)/5_2_route.odb
  close [open $::env(RESULTS_DIR)/5_2_route_repair.kept w]
  close [open $::env(RESULTS_DIR)/5_2_route_repair.kept_any w]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/5_2_route_repair.rpt]
