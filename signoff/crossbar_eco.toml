include = "signoff/crossbar.limits.toml"
name = "crossbar-eco"
design = "designs/crossbar.json"
patience = 2

# With -D variant=base, the base is timed under the revised constraints.
[vars]
variant = "eco"

[files]
synth = "build/flow/crossbar/results/asap7/crossbar/base/1_2_yosys.v"
odb = "build/flow/crossbar/results/asap7/crossbar/$variant/6_final.odb"
gds = "build/flow/crossbar/results/asap7/crossbar/$variant/6_final.gds"

# FROZEN BASE
# The ECO adds hold buffers and resizes and buffers data nets on the routed base. The clock tree,
# logic, pins and outline stay as signed off in the base revision.
[frozen]
start = "build/flow/crossbar/results/asap7/crossbar/base/6_final.odb"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "hold and transition ECO on the routed base, with hold buffers, resizing and buffering only"

# MODES
# The revision's hold uncertainty of 10 ps and data slew limit of 90 ps are set in the ECO's SDC.
# The locked limits keep the base's 5 ps and 120 ps, which the SDC meets, and timing is judged
# with the SDC's own figures.
[[mode]]
name = "func"
sdc = ["constraints/crossbar_eco.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/crossbar_eco.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

# PORT BUDGETS
# Derived from the top's budgets and the floorplan's wire lengths in the plan's partition port budgets.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "in_data*"
modes = ["func"]
input_ns = [0.0, 0.861]

[[timing.port]]
name = "in_sb*"
modes = ["func"]
input_ns = [0.0, 0.861]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "xb_*"
modes = ["func"]
output_ns = [0.0, 0.85]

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
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
