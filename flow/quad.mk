# QUAD TOP
QUAD_CONFIG  = flow/quad/config.mk

# QUAD_PARTITIONS=placed builds the top on views of the placed partitions, as the
# variant "early", before the partitions are routed.
QUAD_PARTITIONS ?= routed
QUAD_VARIANT = $(if $(filter placed,$(QUAD_PARTITIONS)),early,base)
QUAD_RESULTS = build/flow/quad/results/asap7/quad/$(QUAD_VARIANT)
QUAD_VIEWS   = build/flow/quad/views

QUAD_DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
QUAD_SYNTH_DONT_USE = *_ASAP7_75t_L *_ASAP7_75t_SL

# Thread count is pinned, since runs repeat exactly only at a fixed count.
QUAD_THREADS ?= 8

QUAD_FLOW = $(MAKE) -j1 --no-print-directory --file=$(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(QUAD_CONFIG) NUM_CORES=$(QUAD_THREADS) \
            FLOW_VARIANT=$(QUAD_VARIANT) QUAD_PARTITIONS=$(QUAD_PARTITIONS)

# PLACED PARTITION VIEWS
# Abstracts and timing models of the placed partitions, one openroad session
# per corner, with the SDC read without port drivers.
include flow/common/views.mk

INGRESS_PLACED  ?= build/flow/ingress/results/asap7/ingress/base/3_place.odb
CROSSBAR_PLACED ?= build/flow/crossbar/results/asap7/crossbar/base/3_6_place_repair_timing.odb

$(QUAD_VIEWS)/ingress_views.sdc: constraints/ingress.sdc
	mkdir -p $(QUAD_VIEWS)
	sed '/set_driving_cell/d' $< > $@

$(QUAD_VIEWS)/ingress_slow.lib: $(INGRESS_PLACED) $(QUAD_VIEWS)/ingress_views.sdc
	VIEW_DESIGN=ingress VIEW_CORNER=slow VIEW_ODB=$< VIEW_SDC=$(QUAD_VIEWS)/ingress_views.sdc \
	VIEW_LIBS="$(call VIEW_CELL_LIBS,SS) $(VIEW_MACRO_LIBS)" VIEW_DIR=$(QUAD_VIEWS) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(BLOCK_VIEWS) > $(QUAD_VIEWS)/ingress_slow.log

$(QUAD_VIEWS)/ingress_fast.lib: $(INGRESS_PLACED) $(QUAD_VIEWS)/ingress_views.sdc
	VIEW_DESIGN=ingress VIEW_CORNER=fast VIEW_ODB=$< VIEW_SDC=$(QUAD_VIEWS)/ingress_views.sdc \
	VIEW_LIBS="$(call VIEW_CELL_LIBS,FF) $(VIEW_MACRO_LIBS)" VIEW_DIR=$(QUAD_VIEWS) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(BLOCK_VIEWS) > $(QUAD_VIEWS)/ingress_fast.log

$(QUAD_VIEWS)/crossbar_slow.lib: $(CROSSBAR_PLACED) constraints/crossbar.sdc
	mkdir -p $(QUAD_VIEWS)
	VIEW_DESIGN=crossbar VIEW_CORNER=slow VIEW_ODB=$< VIEW_SDC=constraints/crossbar.sdc SDC_NO_DRIVERS=1 \
	VIEW_LIBS="$(call VIEW_CELL_LIBS,SS)" VIEW_DIR=$(QUAD_VIEWS) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(BLOCK_VIEWS) > $(QUAD_VIEWS)/crossbar_slow.log

$(QUAD_VIEWS)/crossbar_fast.lib: $(CROSSBAR_PLACED) constraints/crossbar.sdc
	mkdir -p $(QUAD_VIEWS)
	VIEW_DESIGN=crossbar VIEW_CORNER=fast VIEW_ODB=$< VIEW_SDC=constraints/crossbar.sdc SDC_NO_DRIVERS=1 \
	VIEW_LIBS="$(call VIEW_CELL_LIBS,FF)" VIEW_DIR=$(QUAD_VIEWS) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(BLOCK_VIEWS) > $(QUAD_VIEWS)/crossbar_fast.log

# The LEF is written in the slow session.
$(QUAD_VIEWS)/ingress.lef: $(QUAD_VIEWS)/ingress_slow.lib
$(QUAD_VIEWS)/crossbar.lef: $(QUAD_VIEWS)/crossbar_slow.lib

QUAD_VIEW_FILES = $(foreach block,ingress crossbar, \
                  $(QUAD_VIEWS)/$(block).lef $(QUAD_VIEWS)/$(block)_slow.lib $(QUAD_VIEWS)/$(block)_fast.lib)

.PHONY: quad-partition-views quad-synth quad-place

ifeq ($(QUAD_PARTITIONS),placed)
quad-partition-views: $(QUAD_VIEW_FILES) quad-tree-views
else
quad-partition-views: ingress-views crossbar-views
endif

# The netlist alone needs no partition views: the partitions stay black boxes
# of their RTL ports, so CI can check the top's constraints early.
quad-synth:
	$(QUAD_FLOW) DONT_USE_CELLS="$(QUAD_DONT_USE) $(QUAD_SYNTH_DONT_USE)" $(QUAD_RESULTS)/1_2_yosys.v

# Placement ends with a setup repair, which the stock place step leaves to CTS.
quad-place: quad-partition-views quad-synth
	$(QUAD_FLOW) DONT_USE_CELLS="$(QUAD_DONT_USE) $(QUAD_SYNTH_DONT_USE)" synth
	$(QUAD_FLOW) DONT_USE_CELLS="$(QUAD_DONT_USE)" place
	$(QUAD_FLOW) DONT_USE_CELLS="$(QUAD_DONT_USE)" $(QUAD_RESULTS)/3_6_place_repair_timing.odb

# CLOCK TREE, ROUTING AND FINISHING
# The tree step reads 3_place.odb, so the repaired placement is copied over it.
# Each step starts from the previous step's saved database when that is up to date.
.PHONY: quad-cts quad-grt quad-route quad-final quad-views

quad-cts: quad-place
	if [ $(QUAD_RESULTS)/3_6_place_repair_timing.odb -nt $(QUAD_RESULTS)/3_place.odb ]; then \
	  cp $(QUAD_RESULTS)/3_6_place_repair_timing.odb $(QUAD_RESULTS)/3_place.odb; fi
	$(QUAD_FLOW) DONT_USE_CELLS="$(QUAD_DONT_USE)" cts
	if [ ! -e $(QUAD_RESULTS)/4_2_axi_hold.done ] || [ $(QUAD_RESULTS)/4_1_cts.odb -nt $(QUAD_RESULTS)/4_2_axi_hold.done ] || \
	   [ flow/quad/axi_hold.tcl -nt $(QUAD_RESULTS)/4_2_axi_hold.done ]; then \
	  cp -p $(QUAD_RESULTS)/4_1_cts.odb $(QUAD_RESULTS)/4_cts.odb; \
	  $(QUAD_FLOW) DONT_USE_CELLS="$(QUAD_DONT_USE)" CORNERS=fast AXI_HOLD_MODE=func \
	    run RUN_SCRIPT=flow/quad/axi_hold.tcl RUN_LOG_NAME_STEM=4_2_axi_hold_func || exit 1; \
	  $(QUAD_FLOW) DONT_USE_CELLS="$(QUAD_DONT_USE)" AXI_HOLD_MODE=shift \
	    run RUN_SCRIPT=flow/quad/axi_hold.tcl RUN_LOG_NAME_STEM=4_2_axi_hold_shift || exit 1; \
	  touch $(QUAD_RESULTS)/4_2_axi_hold.done; fi

# The stock step's reroutes stop on any overflow left for detailed routing (GRT-0232,
# GRT-0116), so the route is made once by flow/common/global_route.tcl.
quad-grt: quad-cts
	if [ ! -e $(QUAD_RESULTS)/5_1_grt.odb ] || [ $(QUAD_RESULTS)/4_cts.odb -nt $(QUAD_RESULTS)/5_1_grt.odb ]; then \
	  $(QUAD_FLOW) DONT_USE_CELLS="$(QUAD_DONT_USE)" run RUN_SCRIPT=flow/common/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt; \
	fi

quad-route: quad-grt
	$(QUAD_FLOW) DONT_USE_CELLS="$(QUAD_DONT_USE)" route

# Setup, hold and slew are repaired again on the routed database, with extracted wires. Two
# rounds of about a quarter of an hour each: the first round of the clean run of f758067 took
# the slews from 228 to 11 and added one router marker, which the second round's route can
# clear.
include flow/common/routed_repair.mk

$(eval $(call routed_repair,quad,$(QUAD_RESULTS),$(QUAD_FLOW) DONT_USE_CELLS="$(QUAD_DONT_USE)",2,flow/common/routed_repair.tcl flow/quad/routed_clock_balance.tcl flow/quad/band_drops.tcl))

quad-final: quad-route-repair
	$(QUAD_FLOW) DONT_USE_CELLS="$(QUAD_DONT_USE)" finish

# HAND-OFF VIEWS
$(eval $(call level_views,quad,$(QUAD_RESULTS),$(VIEW_MACRO_LIBS) \
  $(VIEWS_DIR)/ingress/ingress_CORNER.lib $(VIEWS_DIR)/crossbar/crossbar_CORNER.lib))

quad-views: quad-final
	$(MAKE) --no-print-directory $(call level_view_files,quad)

# CLOCK PIN OF PLACED VIEWS
# Copies of the partitions' timing views with the clock pin at the input of a
# BUFx12_ASAP7_75t_R, the partitions' root buffer, which the top's tree drives
# once the partitions have trees of their own. The late clock tree path is
# zeroed too, because it is the delay of that unbuffered net and not of a tree.
QUAD_TREE_VIEWS = $(QUAD_VIEWS)/tree
QUAD_ROOT_BUFFER_CAP = 1.121

$(QUAD_TREE_VIEWS)/%.lib: $(QUAD_VIEWS)/%.lib
	mkdir -p $(QUAD_TREE_VIEWS)
	awk '/pin\("clk"\)/ { clock = 1 } \
	     clock && /capacitance :/ { sub(/capacitance : [0-9.]+/, "capacitance : $(QUAD_ROOT_BUFFER_CAP)"); clock = 0 } \
	     /timing_type : max_clock_tree_path/ { tree = 2 } \
	     tree && /values\(/ { sub(/values\("[-0-9.]+"\)/, "values(\"0.00000\")"); tree-- } \
	     { print }' $< > $@

.PHONY: quad-tree-views
quad-tree-views: $(foreach block,ingress crossbar,$(foreach corner,slow fast,$(QUAD_TREE_VIEWS)/$(block)_$(corner).lib))

# GLOBAL ROUTE ALONE
# The same route as quad-grt, without the steps before it.
.PHONY: quad-grt-once
quad-grt-once:
	$(QUAD_FLOW) DONT_USE_CELLS="$(QUAD_DONT_USE)" run RUN_SCRIPT=flow/common/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
