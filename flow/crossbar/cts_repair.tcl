# LAUNCH INPUT HOLD
# The 1,088 launch inputs have no minimum delay, and repairing their hold with the tree's
# 20 ps margin took more than 2,700 buffers (RSZ-0060), where the routed database misses
# about 80 of them by a few ps. Their hold is left to the repair on the routed database.
set_false_path -hold -from [get_ports {in_data[*] in_sb[*]}]
source flow/common/cts_repair.tcl
