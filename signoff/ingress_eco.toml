include = ["signoff/ingress.limits.toml", "signoff/ingress.ports.toml"]
name = "ingress-eco"
design = "designs/ingress.json"
patience = 2

# With -D variant=base, the base is timed under the revised constraints.
[vars]
variant = "eco"

[files]
synth = "build/flow/ingress/results/asap7/ingress/base/1_2_yosys.v"
odb = "build/flow/ingress/results/asap7/ingress/$variant/6_final.odb"
gds = "build/flow/ingress/results/asap7/ingress/$variant/6_final.gds"

# FROZEN BASE
# The ECO adds hold buffers and resizes and buffers data nets on the routed base. The clock tree,
# logic, pins and outline stay as signed off in the base revision.
[frozen]
start = "build/flow/ingress/results/asap7/ingress/base/6_final.odb"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "hold and transition ECO on the routed base, with hold buffers, resizing and buffering only"

# MODES
# The revision's hold uncertainty and data slew limit are set in the ECO's SDC, from
# constraints/targets.sdc. The locked limits keep the base's figures, which the SDC meets, and
# timing is judged with the SDC's own figures.
[[mode]]
name = "func"
sdc = ["constraints/ingress_eco.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ingress_eco.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[allow]]
what = "constant_output"
names = ["evt_ecc_corr[1]", "evt_ecc_uncorr[1]"]
reason = "the events count the corrections of both VCs in a cycle, and with one shared read path (READ_PATHS = 1) only one VC reads a cycle, so the count never reaches 2"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"
