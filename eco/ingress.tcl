source $::env(SCRIPTS_DIR)/load.tcl
source flow/common/routed_repair_util.tcl
source eco/changes.tcl
source constraints/targets.sdc
load_design $::env(ROUTED_REPAIR_INPUT).odb 5_1_grt.sdc
set start [clock seconds]

unset_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
set_dont_use $::env(DONT_USE_CELLS)
set spef $::env(RESULTS_DIR)/$::env(ROUTED_REPAIR_INPUT).spef
read_corner_parasitics $spef
eco_snapshot

# WIRES OF NEW NETS
# The resizer has no estimate for the nets it makes on a routed database (EST-0027). Every net
# gets the placement estimate and the extraction is read over it again, so that only the nets
# that the ECO makes or changes are timed on the estimate.
remove_fillers
estimate_changed_nets $spef

# SLEW
# The resizer reads only the design's slew limit, not the SDC's limit on data pins of a clock,
# so the revised limit is set on the whole design for this pass and the base's is restored
# after it. The 2,220 pins over 90 ps lie on 577 nets, and a trial that repaired them all took
# 1,163 changes, more than the 3% of cells that the ECO may change with setup repair besides.
# Only the 450 worst nets, ranked by the SDC's own limits, are repaired. The pin gaps beside the regfiles take the buffers of the regfile pins.
set held [eco_hold_slew_nets 450]
set_max_transition $eco_data_transition [current_design]
repair_design -slew_margin 0 -verbose
eco_size_slew_drivers
foreach net $held {
  $net setDoNotTouch 0
}
set_max_transition $data_transition [current_design]

# HOLD
# Hold buffers leave 8 ps of setup slack and stay off the failing paths.
set hold_args [list -hold -setup_margin 8 -repair_tns 100 -verbose]
repair_timing {*}$hold_args -hold_margin 1

# SETUP
# Sizing only. The ingress misses setup in the base, and the ECO must not make it worse. A trial
# of the routed repair with buffering took the base from -66.7 to -150.1 ps once routed.
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_buffering -verbose
if {[sta::endpoint_violation_count min] > 0} {
  repair_timing {*}$hold_args -hold_margin 0
}

# LEGALIZATION AND WIRES
set reverted [eco_legalize [eco_changes] 2.0]
set changes [eco_changes]
set wires [eco_clear_wires $changes]
global_connect
reroute_unrouted_nets $::env(REPORTS_DIR)/congestion_eco.rpt

eco_report $changes $reverted $wires $start
write_db $::env(RESULTS_DIR)/5_2_route_repair_grt.odb
