source $::env(SCRIPTS_DIR)/load.tcl
source flow/common/routed_repair_util.tcl
source eco/changes.tcl
source constraints/targets.sdc
load_design $::env(ROUTED_REPAIR_INPUT).odb 5_1_grt.sdc
set start [clock seconds]

# The partitions are timed by their ECO views, named in SLOW_LIB_FILES and FAST_LIB_FILES.
# flow/quad/repair_setup.tcl, read with the parasitics, holds the link port nets and leaves
# hold on axi_clk to sign-off, as in the base.
unset_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
set_dont_use $::env(DONT_USE_CELLS)
set spef $::env(RESULTS_DIR)/$::env(ROUTED_REPAIR_INPUT).spef
read_corner_parasitics $spef
eco_snapshot
eco_origin $::env(RESULTS_DIR)/5_2_route_base.odb

# WIRES OF NEW NETS
# The resizer has no estimate for the nets it makes on a routed database (EST-0027). Every net
# gets the placement estimate and the extraction is read over it again, so that only the nets
# that the ECO makes or changes are timed on the estimate.
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# SLEW
# The resizer reads only the design's slew limit, not the SDC's limit on data pins of a clock,
# so the revised limit is set on the whole design for this pass and the base's is restored
# after it. The base has 2,746 pins over 90 ps, more than the 3% of cells that the ECO may
# change can repair, so 300 changes are kept for hold and setup and the worst nets are
# repaired with the rest, at about 1.6 changes a net as on the ingress.
set held [eco_hold_slew_nets [expr {max(0, int(([eco_budget 0.03] - 300) / 1.6))}]]
set_max_transition $eco_data_transition [current_design]
repair_design -slew_margin 0 -verbose
eco_size_slew_drivers
foreach net $held {
  $net setDoNotTouch 0
}
set_max_transition $data_transition [current_design]

# HOLD
# The top misses setup by 80.9 ps at SS, so hold buffers leave 3 ps of setup slack, as on the
# crossbar, and stay off the failing paths. Hold on axi_clk is not seen here (see above).
set hold_args [list -hold -setup_margin 3 -repair_tns 100 -verbose]
repair_timing {*}$hold_args -hold_margin 1

# SETUP
# Sizing only, which spends the fewest changes. The top misses setup in the base, and the ECO
# must not make it worse.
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
global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

eco_budget 0.03
eco_report $changes $reverted $wires $start
write_db $::env(RESULTS_DIR)/5_2_route_repair_grt.odb
