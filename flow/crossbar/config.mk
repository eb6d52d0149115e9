# DESIGN
export PLATFORM        = asap7
export DESIGN_NAME     = crossbar
export DESIGN_NICKNAME = crossbar
export FLOW_VARIANT    = base
export WORK_HOME       = build/flow/crossbar
export NUM_CORES       = 4

export VERILOG_FILES = rtl/altamaha_pkg.sv \
                       rtl/xbar_queue.sv \
                       rtl/xbar_credit.sv \
                       rtl/xbar_alloc.sv \
                       rtl/xbar_load.sv \
                       rtl/xbar_lane.sv \
                       rtl/xbar_return.sv \
                       rtl/crossbar.sv
export SDC_FILE      = constraints/crossbar.sdc

# CORNERS
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export ASAP7_USE_VT   = RVT LVT SLVT

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = flow/common/synth.tcl
export SYNTH_CANONICALIZE_TCL = flow/crossbar/keep_copies.tcl
export ABC_CLOCK_PERIOD_IN_PS = $(shell sed -n 's/^set core_period //p' constraints/targets.sdc)
export ADDER_MAP_FILE         =
export CLOCK_GATE_CELL        = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS   = 4
export SCAN_ENABLE_PORT       = scan_en

# FLOORPLAN
# The strip is as tall as the ingress column (3 x 86.4 + 80.19 um). A 9 um strip, 50% of
# the synthesized area, does not route: its vertical wiring needs about 88% of the M3 and
# M5 tracks. At 13.5 um it has half as many tracks again, and each lane's pins are spread
# over its band (see pins.tcl).
export DIE_AREA           = 0 0 13.5 339.39
export CORE_AREA          = 0.108 0.27 13.392 339.12
export LANE_PIN_SPREAD    = 1

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6
export PDN_TCL            = flow/crossbar/pdn.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl

# The strip stands beside the ingress column, so its bands follow u_ingress3's origin.
export M6_BAND_ORIGIN_Y = 17.28

# SCAN
export SCAN_CHAINS           = 4
export SCAN_SYNC_FIRST_STAGE =

# PLACEMENT
# Chains are cut after the placement with pins. Cut from the placement without
# pins, their nets pulled the output registers up to 200 um off their bit slices.
export PRE_IO_PLACEMENT_TCL  = flow/crossbar/pins.tcl
export PRE_GLOBAL_PLACE_TCL  = flow/crossbar/place_setup.tcl
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export PRE_RESIZE_TCL        = flow/crossbar/release_slices.tcl

# The strip is full (61% with scan and port buffers), and routability inflation
# pushed whole lanes along it, away from their pins.
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY          = 0.65
export TNS_END_PERCENT        = 100

# ROUTING
export ROUTE_LAYERS_TCL = flow/crossbar/route_layers.tcl

# CLOCK TREE, ROUTING AND FINISHING
include flow/common/partition.mk

# The launch inputs' hold is repaired on the routed database only (see the scripts).
export POST_CTS_TCL            = flow/crossbar/cts_repair.tcl
export ROUTED_REPAIR_SETUP_TCL = flow/crossbar/routed_repair_setup.tcl
