# SETUP REPAIR
# The stock flow repairs setup only after the clock tree. Placement is held to the port budgets
# with wire estimates, so the worst paths are repaired here, before legalization.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# Sizing for setup can leave slews over the limit, so the design rules are repaired again.
repair_design

# SUPPLIES
global_connect
