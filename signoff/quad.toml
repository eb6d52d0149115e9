include = "signoff/quad.limits.toml"
design = "designs/quad.json"
patience = 4

[files]
synth = "build/flow/quad/results/asap7/quad/base/1_2_yosys.v"
odb = "build/flow/quad/results/asap7/quad/base/6_final.odb"
gds = "build/flow/quad/results/asap7/quad/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/quad.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/quad.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "ingress"
lef = "build/views/ingress/ingress.lef"
gds = "build/views/ingress/ingress.gds"
lib = { slow = "build/views/ingress/ingress_slow.lib", fast = "build/views/ingress/ingress_fast.lib", typical = "build/views/ingress/ingress_typical.lib" }

[[macro]]
name = "crossbar"
lef = "build/views/crossbar/crossbar.lef"
gds = "build/views/crossbar/crossbar.gds"
lib = { slow = "build/views/crossbar/crossbar_slow.lib", fast = "build/views/crossbar/crossbar_fast.lib", typical = "build/views/crossbar/crossbar_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through two-stage synchronizers"
