source $::env(SCRIPTS_DIR)/load.tcl
source flow/common/routed_repair_util.tcl
source eco/changes.tcl
load_design $::env(ROUTED_REPAIR_INPUT).odb 5_1_grt.sdc
set start [clock seconds]

unset_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
set_dont_use $::env(DONT_USE_CELLS)
read_corner_parasitics $::env(RESULTS_DIR)/$::env(ROUTED_REPAIR_INPUT).spef
eco_snapshot

# SLEW
# The resizer reads only the design's slew limit, not the SDC's limit on data pins of a clock,
# so the revised limit is set on the whole design for this pass and the base's is restored
# after it. New nets have no wire until they are routed (EST-0027), so the pass aims 15%
# under the limit. The pin gaps beside the regfiles take the buffers of the regfile pins.
remove_fillers
global_route -start_incremental
set_max_transition 90 [current_design]
repair_design -slew_margin 15 -verbose
set_max_transition 120 [current_design]

# HOLD
# The ingress misses setup by 66.7 ps at SS, so hold buffers leave 8 ps of setup slack and
# stay off the failing paths.
set hold_args [list -hold -setup_margin 8 -repair_tns 100 -verbose]
repair_timing {*}$hold_args -hold_margin 2
if {[sta::endpoint_violation_count min] > 0} {
  repair_timing {*}$hold_args -hold_margin 0
}

# SETUP
# Sizing only. A trial of the routed repair with buffering took the base from -66.7 to
# -150.1 ps once routed, since new nets are timed without wire until they are routed.
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_buffering -verbose

# LEGALIZATION AND WIRES
set changes [eco_changes]
eco_legalize $changes
set wires [eco_clear_wires $changes]
global_connect
global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

eco_report $changes $wires $start
write_db $::env(RESULTS_DIR)/5_2_route_repair_grt.odb
