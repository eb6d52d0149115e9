# TARGETS
# Sourced from the project root, as the macro derates below are.
source constraints/targets.sdc

# MODE
# Without SIGNOFF_MODE the flow gets the functional period with scan_en left free, so that repair
# also sees the shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "ingress.sdc: unknown mode $mode"
}

# CLOCK
set period $core_period
if {$mode eq "shift"} {
  set period $shift_period
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# CASE ANALYSIS
if {$mode eq "func"} {
  # In functional mode the scan enable is held low.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # In shift mode the scan enable is held high, so every flop takes SI and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early $derate_early -cell_delay
set_timing_derate -late $derate_late -cell_delay
set_timing_derate -early $derate_early -net_delay
set_timing_derate -late $derate_late -net_delay

# The flow reads copies of this file from its results folders, so the macro derates are
# sourced from the project root and not from beside this file.
source constraints/macro_derate.sdc

# ELECTRICAL
set_max_transition $data_transition [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT GROUPS
set link_in     [get_ports {lnk_vld lnk_vc lnk_data* lnk_sb* lnk_sender_rdy}]
set link_out    [get_ports {lnk_crd* lnk_rdy}]
set launch_out  [get_ports {launch_data* launch_sb*}]
set request_out [get_ports {req_push* req_plane* req_len* req_esc* req_group*}]
set grant_in    [get_ports {xb_grant* xb_reject* xb_take*}]
set lookup_out  [get_ports {hl_group*}]
set lookup_in   [get_ports {hl_up*}]
set load_in     [get_ports {plane_load*}]
set port_id     [get_ports {port_id*}]
set config_in   [get_ports {cfg_hash_seed* cfg_idle_gap* cfg_timer_div* inj_arm inj_vc inj_word* inj_bit_a* inj_bit_b* inj_double inj_skip*}]
set event_out   [get_ports {evt_* inj_done}]
set control_in  [get_ports {rst_n scan_en scan_in*}]
set scan_out    [get_ports {scan_out*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# In shift mode every port gets the scan tester's 2.5 ns.
if {$mode eq "shift"} {
  set inputs [concat $link_in $grant_in $lookup_in $load_in $port_id $config_in $control_in]
  set outputs [concat $link_out $launch_out $request_out $lookup_out $event_out $scan_out]
  set_input_delay {*}$outside -max $shift_port_delay $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $shift_port_delay $outputs
  set_output_delay {*}$outside -min 0 $outputs
} else {
  # Link
  # The quad times its link pins from the mean clock of its own registers, and the link
  # registers here are clocked later in the quad's tree. In flat timing of commit 80ce33d the
  # data reached u_ingress3's receive registers 50 ps ahead of their clock at FF, against
  # 24 ps in this block's own run, so the minimum is that 26 ps less, with 14 ps of margin.
  set_input_delay {*}$outside -max 480 $link_in
  set_input_delay {*}$outside -min -40 $link_in
  set_output_delay {*}$outside -max 640 $link_out
  set_output_delay {*}$outside -min 0 $link_out

  # Launch into the crossbar
  set_output_delay {*}$outside -max 650 $launch_out
  set_output_delay {*}$outside -min 0 $launch_out

  # Request and grant
  set_output_delay {*}$outside -max 780 $request_out
  set_output_delay {*}$outside -min 0 $request_out
  set_input_delay {*}$outside -max 260 $grant_in
  set_input_delay {*}$outside -min 0 $grant_in

  # Health lookup and plane load
  set_output_delay {*}$outside -max 500 $lookup_out
  set_output_delay {*}$outside -min 0 $lookup_out
  # The lookup result drives clock-gate enables through about twelve gates. In flat timing of
  # commit 80ce33d it reached u_ingress0's pins 280 ps after the block's mean clock, and the
  # variation over the quad's tree cost about 35 ps more than this block sees alone, so the
  # budget is 340 ps with 25 ps of margin.
  set_input_delay {*}$outside -max 340 $lookup_in
  set_input_delay {*}$outside -min 0 $lookup_in
  set_input_delay {*}$outside -max 520 $load_in
  set_input_delay {*}$outside -min 0 $load_in

  # Configuration and events
  set_input_delay {*}$outside -max 500 $config_in
  set_input_delay {*}$outside -min 0 $config_in
  set_output_delay {*}$outside -max 610 $event_out
  set_output_delay {*}$outside -min 0 $event_out

  # The top ties port_id to the copy's number, so it is budgeted like configuration.
  set_input_delay {*}$outside -max 300 $port_id
  set_input_delay {*}$outside -min 0 $port_id

  # Reset and scan
  set_input_delay {*}$outside -max 560 $control_in
  set_input_delay {*}$outside -min 0 $control_in
  set_output_delay {*}$outside -max 610 $scan_out
  set_output_delay {*}$outside -min 0 $scan_out
}
