source flow/ingress/gap_leaves.tcl

# LONG CLOCK WIRES
# A small gated tree can leave one net across the core. With the M6 bands over the cell rows,
# the net of clkbuf_2_3_0__20567_ ran 85 um from u_rx in the east to three u_head registers in
# the west, whose clock pins had 83 ps of slew at TT against 60 ps at sign-off. Clock wires are
# cut into lengths of 40 um or less, which took 14 buffers on 13 nets of that trial's tree.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 40

source flow/common/cts_repair.tcl

# SETUP AFTER LEGALIZATION
# Legalizing the hold buffers moves their neighbours (up to 41 um, 17% more wire on the first
# run), which cost about 45 ps of setup, so setup is repaired once more on the legal placement.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
