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
reason = "outside reset pins, asserted asynchronously; each reaches only two-stage synchronizers, and axi_rst_n also feeds a plain one on clk for the register file"

[[crossing]]
scheme = "static"
from = ["u_ingress*.evt_ecc_corr", "u_ingress*.evt_ecc_uncorr"]
to = ["u_regs.port_count"]
reason = "bit 1 of each ingress's correction counts is constant with one shared read path, so its timing view gives it no clock"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_crossbar.scan_in", "u_ingress*.scan_in"]
modes = ["func"]
reason = "scan data, which matters only while scan_en is high; functional mode holds scan_en low and the chains are timed in shift mode"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word at a word address, so the byte offset bits are ignored (specification, AXI4-Lite registers)"
