source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] routed_repair_util.tcl]
load_design 5_2_route_repair_grt.odb 5_1_grt.sdc
set start [clock seconds]

# A level whose router does not settle around new cells on a partly routed database (the
# ingress: 1,487 and 1,933 violations after eight rounds in two trials) routes every signal net
# again from its guides, as its first route did. Clock nets keep their wires.
if {[env_var_equals ROUTED_REPAIR_REROUTE_ALL 1]} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    if {[llength [$net getGuides]] == 0} {
      error "routed_repair_route.tcl: [$net getName] has no guides to route again from"
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "Wires removed from $cleared signal nets"
}

# DETAILED ROUTE
# Nets that kept their wires count as routed, and the first rounds route only the others.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_repair_drc.rpt -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The router can stop with DRT-1231 on a pin of an unchanged cell beside a new one, whose
# net kept its wires. The pins are listed for routed_repair_clear.tcl, which removes those
# nets' wires before the route is started again in a new session.
if {[catch {log_cmd detailed_route {*}$route_args} message]} {
  set stream [open $::env(LOG_DIR)/$::env(ROUTED_REPAIR_ROUTE_LOG).log]
  set text [read $stream]
  close $stream
  set list [open $::env(RESULTS_DIR)/5_2_route_repair_unreachable.txt a]
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    puts $list $pin
  }
  close $list
  error $message
}

set markers [count_markers $::env(REPORTS_DIR)/5_2_route_repair_drc.rpt]
set routed [design_is_routed]
check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_repair_antennas.log
write_db $::env(RESULTS_DIR)/5_2_route_repaired.odb

save_state markers $markers
save_state routed $routed
set report [open $::env(REPORTS_DIR)/5_2_route_repair.rpt a]
puts $report "router markers $markers, every net routed $routed"
puts $report [format "detailed route %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
close $report
