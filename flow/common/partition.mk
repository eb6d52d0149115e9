# PARASITICS
export LAYER_PARASITICS_FILE = flow/common/layer_rc.tcl

# CLOCK TREE
# The tree is built from RVT buffers with no rule of its own. The trunks get theirs before
# global routing, once repair has finished with the tree's nets.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
                  -root_buf BUFx12_ASAP7_75t_R
export PRE_CTS_TCL  = flow/common/cts_prepare.tcl
export POST_CTS_TCL = flow/common/cts_repair.tcl

# Repair runs in POST_CTS_TCL, after the SDC has been read again on the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export BLOCK_SDC              = $(SDC_FILE)

export MACRO_CLOCK_LEAD   = 50
export MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_R

# REPAIR
# The routed crossbar kept 6 slews up to 130 ps against the 120 ps limit, and hold misses of
# up to 9 ps. Repair aims 15% below the slew limit and leaves 20 ps of hold slack. A setup
# margin is left out: with 10 ps the hold repair could not buffer the crossbar's launch
# inputs, whose 861 ps input budget leaves little setup slack, and 1,077 hold misses stayed.
export SLEW_MARGIN       = 15
export HOLD_SLACK_MARGIN = 20

# The repair on the routed database times extracted wires, so its hold margin need not
# cover routing. The resizer sees no wire on the nets it makes there, and hold buffers
# placed without a setup margin on the routed crossbar cost up to 16 ps of setup once
# routed, so they must leave 8 ps.
export ROUTED_HOLD_SLACK_MARGIN  = 5
export ROUTED_SETUP_SLACK_MARGIN = 8

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = flow/common/route_setup.tcl

# FINISHING
export POST_FINAL_REPORT_TCL = flow/common/final_report.tcl
