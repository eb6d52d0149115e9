include = "signoff/quad.limits.toml"
name = "quad-eco"
design = "designs/quad.json"
patience = 4

# With -D variant=base -D views=build/views, the base is timed under the revised constraints.
[vars]
variant = "eco"
views = "build/views-eco"

[files]
synth = "build/flow/quad/results/asap7/quad/base/1_2_yosys.v"
odb = "build/flow/quad/results/asap7/quad/$variant/6_final.odb"
gds = "build/flow/quad/results/asap7/quad/$variant/6_final.gds"

# FROZEN BASE
# The ECO adds hold buffers and resizes and buffers data nets on the routed base. The clock tree,
# logic, pins and outline stay as signed off in the base revision.
[frozen]
start = "build/flow/quad/results/asap7/quad/base/6_final.odb"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "hold and transition ECO on the routed base, with hold buffers, resizing and buffering only"

# MODES
# The revision's hold uncertainty and data slew limit are set in the ECO's SDC, from
# constraints/targets.sdc. The locked limits keep the base's figures, which the SDC meets, and
# timing is judged with the SDC's own figures.
[[mode]]
name = "func"
sdc = ["constraints/quad_eco.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/quad_eco.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "ingress"
lef = "$views/ingress/ingress.lef"
gds = "$views/ingress/ingress.gds"
lib = { slow = "$views/ingress/ingress_slow.lib", fast = "$views/ingress/ingress_fast.lib", typical = "$views/ingress/ingress_typical.lib" }
report = "build/so-ingress-$variant/report.json"

[[macro]]
name = "crossbar"
lef = "$views/crossbar/crossbar.lef"
gds = "$views/crossbar/crossbar.gds"
lib = { slow = "$views/crossbar/crossbar_slow.lib", fast = "$views/crossbar/crossbar_fast.lib", typical = "$views/crossbar/crossbar_typical.lib" }
report = "build/so-crossbar-$variant/report.json"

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
