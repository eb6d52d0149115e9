# PORT BUDGETS
# Derived from the top's budgets and the floorplan's wire lengths in the plan's partition port budgets.
# The base and the ECO revision both include this file, so that they are held to the same budgets.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "lnk_vld"
modes = ["func"]
input_ns = [-0.04, 0.48]

[[timing.port]]
name = "lnk_vc"
modes = ["func"]
input_ns = [-0.04, 0.48]

[[timing.port]]
name = "lnk_data*"
modes = ["func"]
input_ns = [-0.04, 0.48]

[[timing.port]]
name = "lnk_sb*"
modes = ["func"]
input_ns = [-0.04, 0.48]

[[timing.port]]
name = "lnk_sender_rdy"
modes = ["func"]
input_ns = [-0.04, 0.48]

[[timing.port]]
name = "lnk_crd*"
modes = ["func"]
output_ns = [0.0, 0.64]

[[timing.port]]
name = "lnk_rdy"
modes = ["func"]
output_ns = [0.0, 0.64]

[[timing.port]]
name = "launch_*"
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "req_*"
modes = ["func"]
output_ns = [0.0, 0.78]

[[timing.port]]
name = "xb_*"
modes = ["func"]
input_ns = [0.0, 0.26]

[[timing.port]]
name = "hl_group*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "hl_up*"
modes = ["func"]
input_ns = [0.0, 0.34]

[[timing.port]]
name = "plane_load*"
modes = ["func"]
input_ns = [0.0, 0.52]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "inj_arm"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "inj_vc"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "inj_word*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "inj_bit_a*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "inj_bit_b*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "inj_double"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "inj_skip*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "inj_done"
modes = ["func"]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.61]

# Other functional ports. The first entry that matches a port binds, so this one must follow
# the named budgets above, or none of them is judged.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
