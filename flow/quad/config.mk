# DESIGN
export PLATFORM        = asap7
export DESIGN_NAME     = quad
export DESIGN_NICKNAME = quad
export FLOW_VARIANT    = base
export WORK_HOME       = build/flow/quad
export NUM_CORES       = 4

# The partitions' RTL is read too, and each becomes a black box of its ports.
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SDC_FILE      = constraints/quad.sdc

# PARTITION VIEWS
# Synthesis keeps the partitions as black boxes of their RTL, and reads only the
# kit memories that the ingress RTL names. The top is built on the routed
# partitions' hand-off views. QUAD_PARTITIONS=placed starts it from views of the
# placed partitions instead, before those are routed.
QUAD_PARTITIONS ?= routed
export SYNTH_BLACKBOXES = ingress crossbar
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

ifeq ($(QUAD_PARTITIONS),placed)
# A placed partition has no clock tree, so the clock pin of its timing view
# carries every register clock pin behind it (1.7 pF for an ingress), which no
# top buffer can drive. The top then times copies whose clock pin has the input
# of the partitions' root buffer (see quad.mk).
QUAD_VIEWS = build/flow/quad/views
export ADDITIONAL_LEFS = $(QUAD_VIEWS)/ingress.lef $(QUAD_VIEWS)/crossbar.lef
PARTITION_LIBS = $(QUAD_VIEWS)/tree/ingress_CORNER.lib $(QUAD_VIEWS)/tree/crossbar_CORNER.lib
QUAD_VIEW_LATENCY ?= 0
export GDS_ALLOW_EMPTY = (ingress|crossbar)
else
QUAD_VIEWS = build/views
export ADDITIONAL_LEFS = $(QUAD_VIEWS)/ingress/ingress.lef $(QUAD_VIEWS)/crossbar/crossbar.lef
export ADDITIONAL_GDS  = $(QUAD_VIEWS)/ingress/ingress.gds $(QUAD_VIEWS)/crossbar/crossbar.gds
# The kit's memories have an abstract and no layout, as in the ingress.
export GDS_ALLOW_EMPTY = fake.*
PARTITION_LIBS = $(QUAD_VIEWS)/ingress/ingress_CORNER.lib $(QUAD_VIEWS)/crossbar/crossbar_CORNER.lib
QUAD_VIEW_LATENCY ?= 1
endif
export ADDITIONAL_LIBS = $(MEMORY_LIBS)

# CORNERS
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(subst CORNER,slow,$(PARTITION_LIBS))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst CORNER,fast,$(PARTITION_LIBS))
export ASAP7_USE_VT   = RVT LVT SLVT

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = flow/common/synth.tcl
export SYNTH_CANONICALIZE_TCL = flow/quad/canonicalize.tcl
export ABC_CLOCK_PERIOD_IN_PS = $(shell sed -n 's/^set core_period //p' constraints/targets.sdc)
export ADDER_MAP_FILE         =
export CLOCK_GATE_CELL        = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS   = 4
export SCAN_ENABLE_PORT       = scan_en

# The AXI front end's enables come straight from its ports. A gate there is clocked
# near the root of the axi_clk tree, so it would lose the tree's insertion delay from
# the 900 ps port budget, which is measured at the registers.
export CLOCK_GATE_SKIP_CLOCK  = axi_clk

# FLOORPLAN
# West strip 3.5, ingress 119.2, spine 41.5, crossbar 13.5, channel 4.0 and east
# column 14.0 um wide. The 339.39 um column stands on the 17.28 um south strip
# with 3.2 um left at the north edge.
export DIE_AREA            = 0 0 195.696 359.91
export CORE_AREA           = 0.216 0.27 195.48 359.64
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export MACRO_PLACEMENT_TCL = flow/quad/macros.tcl
export MACRO_PLACE_HALO    = 0.5 0.5
export MACRO_ROWS_HALO_X   = 0.5
export MACRO_ROWS_HALO_Y   = 0.5
export PDN_TCL             = flow/quad/pdn.tcl
export POST_FLOORPLAN_TCL  = flow/common/scan_swap.tcl

# SCAN
# The partitions' chains pass straight through on scan_in/scan_out[19:0], so the
# top's own flops take the next four ports.
export SCAN_CHAINS           = 4
export SCAN_CHAIN_OFFSET     = 20
export SCAN_EAST_OF          = u_crossbar
export SCAN_EAST_CHAINS      = 2
export SCAN_SYNC_FIRST_STAGE = u_clocks.*u_sync_stage1

# PLACEMENT
export PRE_IO_PLACEMENT_TCL  = flow/quad/pins.tcl
export POST_GLOBAL_PLACE_TCL = flow/quad/global_place_done.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = flow/quad/place_repair_done.tcl
export PLACE_DENSITY         = 0.60
export HOLD_SLACK_MARGIN     = 10
export TNS_END_PERCENT       = 100

# Slews over the 120 ps limit were left at sign-off with no margin, so repair aims 15% lower.
export SLEW_MARGIN           = 15

# Repair after the tree and at global routing keeps every buffer, so that no
# south link is taken out of a net once it is routed.
export SKIP_BUFFER_REMOVAL   = 1

# PARASITICS
# The platform estimates clock wires at 51 ohm/um, about three times M5's.
export LAYER_PARASITICS_FILE = flow/quad/layer_rc.tcl

# CLOCK TREE
# RVT buffers without a rule of their own. The trunks get theirs before global
# routing, once repair is done with the tree's nets. The partitions' clock
# latencies come from their timing views (max_clock_tree_path). Views written
# from placed partitions carry no tree, only the unbuffered clock net, so the
# tree is built without them until routed views are in.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
                  -root_buf BUFx12_ASAP7_75t_R $(if $(filter 1,$(QUAD_VIEW_LATENCY)),,-no_insertion_delay)
export PRE_CTS_TCL  = flow/quad/cts_setup.tcl
export POST_CTS_TCL = flow/quad/cts_repair.tcl

# Repair runs in POST_CTS_TCL, after the SDC has been read again on the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export QUAD_SDC               = $(SDC_FILE)

# The AXI hold step's sessions (flow/quad/axi_hold.tcl) aim above the tree's margin by what
# routing took from their paths in the top trial on the top fixes: func +10.2 ps after the
# step and -2.3 ps routed, shift +10.7 and -6.5 ps. The routed repair times func mode only
# and leaves the AXI paths out, so nothing later repairs them.
export AXI_HOLD_FUNC_MARGIN  = 25
export AXI_HOLD_SHIFT_MARGIN = 30

# REPAIR ON THE ROUTED DATABASE
# Margins as in the partitions. The stage reads the SDC under the name it shares with them,
# and applies the same false paths and held link nets as the repair after the tree.
export BLOCK_SDC                 = $(SDC_FILE)
export ROUTED_REPAIR_SETUP_TCL   = flow/quad/repair_setup.tcl
export ROUTED_REPAIR_CLOCK_TCL   = flow/quad/routed_clock_balance.tcl
export ROUTED_REPAIR_EDIT_TCL    = flow/quad/band_drops.tcl
export ROUTED_HOLD_SLACK_MARGIN  = 5
export ROUTED_SETUP_SLACK_MARGIN = 8

# A round that mends a whole class may cost its corner's worst endpoint a few ps (one round
# of the clean run of f758067: slews 228 to 11, setup total -1.25 to -0.29 ns, worst
# -80.9 to -82.7 ps).
export ROUTED_REPAIR_WORST_LOSS  = 5

# ROUTING
# One scan-enable net in the spine's east edge keeps 16 gcells of overflow over
# the crossbar through every extra iteration. The route goes on to detailed
# routing with it, and the overflow is reported by region.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 20 -congestion_report_iter_step 10 -allow_congestion -verbose

# The incremental route after repair stops on that overflow (GRT-0232), so the
# top is not repaired on global-route parasitics.
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed routing stops after 12 rounds. With the middle cut's overflow left by
# global routing it does not converge, and the violations left then are read
# from the route report rather than waited for.
export DETAILED_ROUTE_END_ITERATION = 12
export PRE_GLOBAL_ROUTE_TCL  = flow/quad/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = flow/quad/route_report.tcl

# FINISHING
export PRE_FINAL_REPORT_TCL  = flow/quad/final_setup.tcl
export POST_FINAL_REPORT_TCL = flow/quad/final_report.tcl
