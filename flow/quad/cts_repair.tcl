source flow/quad/south_links.tcl
source flow/quad/clock_balance.tcl

# The faster flavours come back for repair. Lifting them also lifts the flow's own list.
unset_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
set_dont_use $::env(DONT_USE_CELLS)

# CLOCK BALANCE
set_propagated_clock [all_clocks]
clock_balance
detailed_placement

# CONSTRAINTS ON THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(QUAD_SDC)

source flow/quad/repair_setup.tcl
estimate_parasitics -placement

# REPAIR
repair_timing_helper
link_crossing_nets
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
source flow/quad/figures.tcl
quad_figures cts
