source flow/ingress/gap_leaves.tcl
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
