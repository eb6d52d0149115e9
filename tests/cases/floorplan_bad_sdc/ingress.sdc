source constraints/ingress.sdc

# A budget on a port that the ingress does not have
set_input_delay -clock clk -max 100 [get_ports lnk_valid]

# Launch sideband left without an output budget
unset_output_delay -clock clk [get_ports launch_sb*]
