source [file join [file dirname [info script]] quad.sdc]
source constraints/targets.sdc

# HOLD AND TRANSITION REVISION
# The revision raises hold uncertainty on every clock and tightens the slew limit on data
# pins. Clock pins keep the base limit, because the clock tree is frozen in the ECO.
set_clock_uncertainty -hold $eco_hold_uncertainty [all_clocks]
set_max_transition -data_path $eco_data_transition [all_clocks]
