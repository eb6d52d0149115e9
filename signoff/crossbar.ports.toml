# PORT BUDGETS
# Derived from the top's budgets and the floorplan's wire lengths in the plan's partition port budgets.
# The base and the ECO revision both include this file, so that they are held to the same budgets.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "in_data*"
modes = ["func"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = "in_sb*"
modes = ["func"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.59]

[[timing.port]]
name = "xb_*"
modes = ["func"]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "plane_load*"
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "hq_plane*"
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "hq_group*"
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "hq_up*"
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = "pln_crd*"
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "pln_qdepth*"
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "pln_ready*"
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.85]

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
