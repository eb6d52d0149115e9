# CLOCKS
set core_period 1111
set shift_period 10000
set setup_uncertainty 35
set hold_uncertainty 5

# DERATES
set derate_early 0.95
set derate_late 1.05

# ELECTRICAL
set data_transition 120

# SCAN TESTER
set shift_port_delay 2500

# ECO REVISION
set eco_hold_uncertainty 10
set eco_data_transition 90
