# The faster flavours come back for repair. Lifting them also lifts the flow's own list.
unset_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
set_dont_use $::env(DONT_USE_CELLS)

# MACRO CLOCKS
if {[info exists ::macro_clock_pins] && [llength $::macro_clock_pins]} {
  macro_clock_attach $::env(MACRO_CLOCK_LEAD) $::env(MACRO_CLOCK_BUFFER)
  detailed_placement
}

# CONSTRAINTS ON THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only once the tree
# is built, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement

# REPAIR
# Slew and capacitance are repaired here only where the level sets CTS_REPAIR_DESIGN, so that
# the crossbar and the top keep the results they were signed off with.
if {[env_var_equals CTS_REPAIR_DESIGN 1]} {
  repair_design_helper
}
source flow/common/hold_cells.tcl
repair_setup_and_hold
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
