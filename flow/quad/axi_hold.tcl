# AXI HOLD AT THE FAST CORNER
# With both corners in one session, axi_clk takes the slow corner's latency up to its gate at
# the fast corner as well, so the tree's repair leaves hold on axi_clk out (repair_setup.tcl).
# This step repairs the crossings between clk and axi_clk in a session that loads the fast
# corner alone, in the functional sign-off mode. Among them are the scan inputs of the
# registers where a chain passes from one domain to the other. Paths within clk are left
# out, since the session sees no slow corner and cannot tell which hold buffer would cost
# setup.
source $::env(SCRIPTS_DIR)/load.tcl

set sdc [file join $::env(RESULTS_DIR) 4_cts_hold.sdc]
set out [open $sdc w]
puts $out "set ::env(SIGNOFF_MODE) func"
puts $out "set ::clock_tree_built 1"
puts $out "source [file normalize $::env(QUAD_SDC)]"
close $out
load_design 4_cts.odb [file tail $sdc]
set_propagated_clock [all_clocks]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk]
estimate_parasitics -placement

unset_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -min -digits 1
report_tns -min -digits 1

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
