# TARGETS
# The flow reads copies of this file from its results folders, so the shared targets are
# sourced from the project root and not from beside this file.
source constraints/targets.sdc

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CORE CLOCK
if {$mode eq "shift"} {
  create_clock -name clk -period $shift_period [get_ports clk]
} else {
  create_clock -name clk -period $core_period [get_ports clk]
}
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# DERATES
set_timing_derate -early $derate_early
set_timing_derate -late $derate_late

# MODE
# The flow leaves scan_en free, so that repair sees shift and capture paths
# together. Sign-off holds it in each mode, so the enable's own paths are
# never timed there, and the flow leaves them out too. Timed at the functional
# period, they took a hold buffer at the root of the enable's tree in front of
# every SE pin, which cost 0.8 ns of setup total on the routed crossbar.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
} else {
  set_false_path -from [get_ports scan_en]
}

# ELECTRICAL
set_max_transition $data_transition [current_design]

# Timing views are written without the port drivers, because
# write_timing_model would fold the clock driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set launch_ports [get_ports {in_data[*] in_sb[*]}]
set request_ports [get_ports {req_push[*] req_plane[*] req_len[*] req_esc[*] req_group[*]}]
set query_out [get_ports {hq_plane[*] hq_group[*]}]
set query_in [get_ports {hq_up[*]}]
set plane_ports [get_ports {pln_crd[*] pln_qdepth[*] pln_ready[*]}]
set reset_port [get_ports rst_n]
set control_ports [get_ports {scan_en scan_in[*]}]
set output_ports [get_ports {out_vld[*] out_vc[*] out_data[*] out_sb[*]}]
set grant_ports [get_ports {xb_grant[*] xb_reject[*] xb_take[*]}]
set load_ports [get_ports {plane_load[*]}]
set scan_out_ports [get_ports {scan_out[*]}]

if {$mode eq "shift"} {
  set_input_delay {*}$outside -max $shift_port_delay [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max $shift_port_delay [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
} else {
  # Launch data. Each pair of budgets between partitions adds up to a cycle with the top's
  # wire, as derived in the partition port budgets.
  set_input_delay {*}$outside -max 800 $launch_ports
  set_input_delay {*}$outside -min 0 $launch_ports

  # Requests and grants. A pushed request only lands in its queue register, and
  # its health is looked up from that register a cycle later. The grant return
  # registers stand at their pins in each port's band.
  set_input_delay {*}$outside -max 590 $request_ports
  set_input_delay {*}$outside -min 0 $request_ports
  set_output_delay {*}$outside -max 900 $grant_ports
  set_output_delay {*}$outside -min 0 $grant_ports

  # Plane load, registered at the band pins with 100 ps of clock-to-output
  set_output_delay {*}$outside -max 700 $load_ports
  set_output_delay {*}$outside -min 0 $load_ports

  # Queue health checks. The queue registers drive the keys straight out, the
  # spine selects each bit from its copy of the table, and the answer goes
  # through the head's select into its check register in the same cycle.
  set_output_delay {*}$outside -max 700 $query_out
  set_output_delay {*}$outside -min 0 $query_out
  set_input_delay {*}$outside -max 750 $query_in
  set_input_delay {*}$outside -min 0 $query_in

  # Credits and depths from the east column registers across the 4 um channel.
  # Credits go through the counters into the allocator in the same cycle.
  set_input_delay {*}$outside -max 200 $plane_ports
  set_input_delay {*}$outside -min 0 $plane_ports

  # Plane flits into the east column's stage registers across the 12 um channel
  set_output_delay {*}$outside -max 850 $output_ports
  set_output_delay {*}$outside -min 0 $output_ports

  # Reset and scan. The reset comes from the top's synchronizer register in the south strip,
  # about 170 um from the crossbar's control pins.
  set_input_delay {*}$outside -max 350 $reset_port
  set_input_delay {*}$outside -min 0 $reset_port
  set_input_delay {*}$outside -max 560 $control_ports
  set_input_delay {*}$outside -min 0 $control_ports
  set_output_delay {*}$outside -max 610 $scan_out_ports
  set_output_delay {*}$outside -min 0 $scan_out_ports
}
