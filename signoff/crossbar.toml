include = ["signoff/crossbar.limits.toml", "signoff/crossbar.ports.toml"]
design = "designs/crossbar.json"
patience = 2

[files]
synth = "build/flow/crossbar/results/asap7/crossbar/base/1_2_yosys.v"
odb = "build/flow/crossbar/results/asap7/crossbar/base/6_final.odb"
gds = "build/flow/crossbar/results/asap7/crossbar/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/crossbar.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/crossbar.sdc"]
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
