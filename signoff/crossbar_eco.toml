include = ["signoff/crossbar.limits.toml", "signoff/crossbar.ports.toml"]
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
# The revision's hold uncertainty and data slew limit are set in the ECO's SDC, from
# constraints/targets.sdc. The locked limits keep the base's figures, which the SDC meets, and
# timing is judged with the SDC's own figures.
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
