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

# AXI CLOCK
# The gate passes every second high phase of clk, so axi_clk rises on clk
# edges 1, 5, 9 and falls half a clk period later. In shift test_mode holds
# the gate open and the AXI logic runs on clk itself.
if {$mode ne "shift"} {
  create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clocks.u_axi_gate.u_icg/GCLK]
  set_clock_uncertainty -setup $setup_uncertainty [get_clocks axi_clk]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks axi_clk]
}

# DERATES
set_timing_derate -early $derate_early
set_timing_derate -late $derate_late

# MODE
# The flow leaves scan_en and test_mode free, so that repair sees shift and
# capture paths together. Sign-off holds them in each mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set test [expr {$mode eq "shift" ? 1 : 0}]
  set_case_analysis $test [get_ports scan_en]
  set_case_analysis $test [get_ports test_mode]
}

# ELECTRICAL
set_max_transition $data_transition [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT GROUPS
set link_in [get_ports {lnk*_vld lnk*_vc lnk*_data[*] lnk*_sb[*] lnk*_sender_rdy}]
set link_out [get_ports {lnk*_crd[*] lnk?_rdy}]
set plane_in [get_ports {pln*_crd[*] pln*_qdepth[*] pln*_receiver_rdy}]
set plane_out [get_ports {pln*_vld pln*_vc pln*_data[*] pln*_sb[*] pln?_rdy}]
set health_in [get_ports {hlth_vld hlth_plane[*] hlth_group[*] hlth_up}]
set health_out [get_ports {hlth_rdy}]
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set reset_in [get_ports {rst_n axi_rst_n}]
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set other_out [get_ports {axi_phase scan_out[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set_input_delay {*}$outside -max $shift_port_delay $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $shift_port_delay $outputs
  set_output_delay {*}$outside -min 0 $outputs
} else {
  # Links
  set_input_delay {*}$outside -max 450 $link_in
  set_input_delay {*}$outside -min 0 $link_in
  set_output_delay {*}$outside -max 610 $link_out
  set_output_delay {*}$outside -min 0 $link_out

  # Planes
  set_input_delay {*}$outside -max 560 $plane_in
  set_input_delay {*}$outside -min 0 $plane_in
  set_output_delay {*}$outside -max 610 $plane_out
  set_output_delay {*}$outside -min 0 $plane_out

  # Health updates
  set_input_delay {*}$outside -max 500 $health_in
  set_input_delay {*}$outside -min 0 $health_in
  set_output_delay {*}$outside -max 610 $health_out
  set_output_delay {*}$outside -min 0 $health_out

  # Resets, test and axi_phase
  # The resets are asserted asynchronously, so their delay counts from the clock
  # edge at the port and not from the registers' mean arrival, and the bound on
  # their wire below leaves out the tree's insertion delay.
  set_input_delay -clock clk -max 560 $reset_in
  set_input_delay -clock clk -min 0 $reset_in
  set_input_delay {*}$outside -max 560 $test_in
  set_input_delay {*}$outside -min 0 $test_in
  set_output_delay {*}$outside -max 610 $other_out
  set_output_delay {*}$outside -min 0 $other_out

  # AXI4-Lite slave
  set axi_outside [at_mean_arrival axi_clk]
  set_input_delay {*}$axi_outside -max 900 $axi_in
  set_input_delay {*}$axi_outside -min 0 $axi_in
  set_output_delay {*}$axi_outside -max 900 $axi_out
  set_output_delay {*}$axi_outside -min 0 $axi_out
}

# ASYNCHRONOUS RESETS
# rst_n and axi_rst_n are asserted asynchronously and released through
# two-stage synchronizers, so their removal check at the first stages has no
# meaning. The wire to the synchronizers keeps a bound of one clk period of
# the mode.
set_false_path -hold -from $reset_in
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from $reset_in

# SCAN PORTS IN FUNCTIONAL MODE
# The chains carry data only while scan_en is high, and functional mode holds it low, so
# every scan flop selects D and nothing launched at scan_in or captured from scan_out
# matters there. Inside the top, case analysis already removes these paths; the
# partitions' timing views keep their SI arcs, because one view serves both modes. The
# chains are timed in shift mode.
if {$mode eq "func"} {
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}
