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
eco_origin $::env(RESULTS_DIR)/5_2_route_base.odb
eco_budget 0.03

# WIRES OF NEW NETS
# The resizer has no estimate for the nets it makes on a routed database (EST-0027), and in a
# first trial the crossbar lost 34 ps of setup once they were routed. Every net gets the
# placement estimate and the extraction is read over it again, so that only the nets that the
# ECO makes or changes are timed on the estimate.
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# SLEW
# The resizer reads only the design's slew limit, not the SDC's limit on data pins of a clock,
# so the revised limit is set on the whole design for this pass and the base's is restored
# after it. The pass leaves clock nets alone.
set_max_transition $eco_data_transition [current_design]

# Output ports over the limit on their extracted wires keep their drivers through this pass
# and get a buffer beside their pins below. Their BUFx2 drivers stand at the west edge up to
# 35 um north of the pins. A port whose driver was sized here was timed on the estimate from
# then on (hq_group[7] at 78 ps against 105 ps extracted), and the port buffer pass missed it.
set wire_ports [port_slew_violators]
dict for {name limit} $wire_ports {
  [[sta::sta_to_db_port [get_ports $name]] getNet] setDoNotTouch 1
}
repair_design -slew_margin 5 -verbose
eco_size_slew_drivers
eco_buffer_register_slews [expr {0.95 * $eco_data_transition}] BUFx4_ASAP7_75t_R
dict for {name limit} $wire_ports {
  [[sta::sta_to_db_port [get_ports $name]] getNet] setDoNotTouch 0
}
set_max_transition $data_transition [current_design]

# HOLD
# The launch inputs' paths meet setup by a few ps at SS and hold by 0.1 ps at FF at sign-off,
# so hold buffers may take them down to 3 ps of setup slack. The flow's hold figure was within
# 0.1 ps of sign-off's, and a 1 ps margin is enough. At 5 ps the pass took 386 buffers.
set hold_args [list -hold -setup_margin 3 -repair_tns 100 -verbose]
repair_timing {*}$hold_args -hold_margin 1

# SETUP
# Sizing and buffering only: the logic is frozen, so no pin swap, clone or buffer removal.
repair_timing -setup -setup_margin 2 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -verbose
if {[sta::endpoint_violation_count min] > 0} {
  repair_timing {*}$hold_args -hold_margin 0
}

# LEGALIZATION AND WIRES
# New and resized cells stay 1.5 um off the west edge. A hold buffer legalized at the edge
# took its net along the pins' supply via stacks on M3, and three spacing markers stayed
# there (run ecox).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepouts [list [list [$core xMin] [$core yMin] [expr {[$core xMin] + round(1.5 * $dbu)}] [$core yMax]]]

set reverted [eco_legalize [eco_changes] 2.0 $keepouts]

# An output port over the limit, on its extracted wires before the slew pass or on the present
# estimate, gets a buffer beside its pin. In the ECO of commit 80ce33d, hq_group[0] kept
# 94.2 ps against 90 ps, its BUFx2 driver 32 um away having been returned to its size and
# place by legalization.
set_max_transition $eco_data_transition [current_design]
set port_buffers [buffer_port_slews BUFx4_ASAP7_75t_L 2.0 $wire_ports]
set_max_transition $data_transition [current_design]
if {$port_buffers} {
  eco_legalize [eco_changes] 2.0 $keepouts
}
set changes [eco_changes]
set wires [eco_clear_wires $changes]
global_connect

# Only the changed nets get new guides. To clear its overflow, the stock incremental route
# also routed 520 untouched nets again and removed the wires of 513 of them, 511 crossing the
# rows at 165 to 185 um beside the west control group and 16 of them clock nets of the frozen
# tree. In the run of 3b1587d the router then kept 45 markers in that corner after 20 rounds,
# and lane 2's rerouted capture clock took fast hold from +0.3 to -4.2 ps at 19 endpoints.
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

eco_budget 0.03
eco_report $changes $reverted $wires $start

# Removed and new nets should be all that the router takes again.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
    incr unrouted
  }
}
set report [open $::env(REPORTS_DIR)/5_2_route_repair.rpt a]
puts $report "ECO nets left to the router $unrouted"
close $report
write_db $::env(RESULTS_DIR)/5_2_route_repair_grt.odb
