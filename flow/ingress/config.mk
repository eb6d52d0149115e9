# DESIGN
export PLATFORM        = asap7
export DESIGN_NAME     = ingress
export DESIGN_NICKNAME = ingress
export FLOW_VARIANT    = base
export WORK_HOME       = build/flow/ingress
export NUM_CORES       = 4

export VERILOG_FILES = rtl/altamaha_pkg.sv rtl/ingress.sv rtl/ing_rx.sv rtl/ing_credit.sv \
                      rtl/ing_wrdata.sv rtl/ing_head.sv rtl/ing_plane_pick.sv rtl/flow_ram.sv \
                      rtl/ing_vc.sv rtl/vc_regfile.sv rtl/secded_enc.sv rtl/secded_dec.sv \
                      rtl/ing_merge.sv
export SDC_FILE       = constraints/ingress.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT   = RVT LVT SLVT

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_CANONICALIZE_TCL = flow/ingress/canonicalize.tcl
export SYNTH_SCRIPT           = flow/common/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = $(shell sed -n 's/^set core_period //p' constraints/targets.sdc)
export ADDER_MAP_FILE         =
export CLOCK_GATE_CELL        = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS   = 4
export SCAN_ENABLE_PORT       = scan_en

# Synthesis maps to RVT only, so that LVT and SLVT are left to timing repair.
export SYNTH_DONT_USE_CELLS   = *_ASAP7_75t_L *_ASAP7_75t_SL

# FLOORPLAN
export DIE_AREA            = 0 0 119.232 80.19
export CORE_AREA           = 0.54 0.54 118.692 79.65
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
export MACRO_PLACEMENT_TCL = flow/ingress/macros.tcl
export MACRO_ROWS_HALO_X   = 0.5
export MACRO_ROWS_HALO_Y   = 0.5
export PDN_TCL             = flow/ingress/pdn.tcl
export POST_FLOORPLAN_TCL  = flow/common/scan_swap.tcl

# The bands follow u_ingress3's origin in the quad. The other copies stand 86.4 um apart,
# two band periods, so they share its bands.
export M6_BAND_ORIGIN_Y = 17.28

# SCAN
# rst_n arrives already synchronized from the top, so no chain end needs to be kept clear.
export SCAN_CHAINS           = 4
export SCAN_SYNC_FIRST_STAGE =

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/common/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = flow/ingress/pins.tcl
export PRE_GLOBAL_PLACE_TCL          = flow/ingress/place_density.tcl
export POST_GLOBAL_PLACE_TCL         = flow/common/connect_supplies.tcl
export POST_RESIZE_TCL               = flow/common/place_repair.tcl
export POST_DETAIL_PLACE_TCL         = flow/common/connect_supplies.tcl
export PLACE_DENSITY                 = 0.60
export TNS_END_PERCENT               = 100

# ROUTING
export ROUTE_LAYERS_TCL = flow/ingress/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = flow/ingress/route_report.tcl

# A route that ends with overflow is kept, and detailed routing is left to clear it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# Setup and hold are repaired on the route's parasitics: wires that cross the regfile rows on
# M6 or detour through the gaps cost up to 250 ps that no estimate before the route sees.
export GLOBAL_ROUTE_REPAIR = 1

# The last two setup passes on the route aim 20 ps above zero, since detailed routing took about
# 20 ps from the global route's slack. On the tree of commit 197191e the step then ended at
# +1.8 ps with 6 slew lines over the limit, against +0.2 ps and 52 without it (probe m1; 10 ps
# gave +1.8 ps and 25).
export GLOBAL_ROUTE_SETUP_MARGIN = 20


# Detailed routing stops after 30 rounds. The first routed run took 64 rounds and 2 h 17 min,
# and only went from 25 to 11 markers after round 18.
export DETAILED_ROUTE_END_ITERATION = 30

# CLOCK TREE, ROUTING AND FINISHING
include flow/common/partition.mk

# Repair before routing aims a quarter below the slew limit, at the ECO revision's 90 ps, where
# the other levels aim 15% below. With 15% the routed base
# of commit 80ce33d had 1,393 pins over 90 ps, more than the ECO's 3% of cells can repair, and
# the trial with the bands over the cell rows kept 57 pins over 120 ps. With 25% that trial
# kept three, all at output ports.
export SLEW_MARGIN = 25

# The routed repair aims only 5% below the base's limit. Aimed at 90 ps on the routed database
# of commit 250e8f6 it changed 185 nets for 6 pins over 120 ps, and their new routes left 6
# others over it, up to 160 ps. The ECO revision repairs to 90 ps with its own script.
export ROUTED_SLEW_MARGIN = 5

# Registers left alone behind the wire buffers of the clock tree move to a leaf net nearby
# before the routed repair (see the script).
export ROUTED_REPAIR_CLOCK_TCL = flow/ingress/routed_clock_balance.tcl

# HOLD CELLS
# Two thirds of the hold misses after the tree are scan paths from one register to the next,
# each short by 10 to 40 ps. Hold repair uses the kit's HB delay cells: on the tree of run C1
# they took 2,107 cells and 184 um2 where BUFx2 chains took 3,540 and 258 um2.
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R

# The tree's repair also takes slew and capacitance, and setup is repaired again after the
# hold buffers are legal.
export CTS_REPAIR_DESIGN = 1
export POST_CTS_TCL      = flow/ingress/cts_repair.tcl

# The clock trunks keep the default rule, as at the top. While overflow remains, global routing
# drops the rule from one net per round of 30 iterations (GRT-0273), and the ingress has 61
# trunk nets, so only the layer adjustments are made before the route.
export PRE_GLOBAL_ROUTE_TCL = $(ROUTE_LAYERS_TCL)

# M5 is blocked over the regfiles' pin strips before detailed routing (see the script). Blocked
# before global routing, the pins' gcells over the macro edge kept 130 units of overflow, and the
# repair's incremental route on it did not end in 12 minutes.
export PRE_DETAIL_ROUTE_TCL = flow/ingress/pin_strips.tcl
