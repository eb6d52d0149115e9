# HOLD AND TRANSITION ECO
# The revised constraints (constraints/LEVEL_eco.sdc) raise hold uncertainty to 10 ps and
# limit data slews to 90 ps. Each level's ECO is the variant "eco", started from a copy of
# the routed base database before fill (5_2_route.odb), so that the free sites are open to
# new cells and the finish stage fills them again as in the base. The base is not rebuilt
# here: its routed and final databases must stand.
ECO_THREADS ?= 4
ECO_VIEWS    = build/views-eco
ECO_SCRIPTS  = eco/changes.tcl

# The top reads the partitions' ECO views unless told otherwise.
QUAD_ECO_VIEWS ?= $(ECO_VIEWS)

# The crossbar's ECO route is bounded as well. In the run of commit 19f8ae8 its first round
# started from 3,564 violations (1,331 in the run of 80ce33d) and still held 2 after 53 rounds
# and 100 minutes, the last rounds ten minutes each. Once only the changed nets got new guides,
# the first round on the base of 3b1587d routed from 1,985 violations to none in nine rounds
# (18 minutes). Its second round then stopped at one M3 spacing marker against the VDD via
# stack at x = 0.65 um, y = 179.8 um, on the port net hq_group[7] whose driver it had sized,
# and the first round's database stood.
CROSSBAR_ECO_FLOW = $(MAKE) -j1 --no-print-directory --file=$(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(CROSSBAR_CONFIG) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=eco \
                    DONT_USE_CELLS="$(CROSSBAR_DONT_USE)" BLOCK_SDC=constraints/crossbar_eco.sdc \
                    DETAILED_ROUTE_END_ITERATION=20
# The ingress's ECO route stops after ten rounds, so that make signoff ends; a round left with
# markers is not kept. With the M6 bands over the regfile rows its router did not settle around
# the ECO's cells in any trial (5,911 violations after six rounds); with the bands over the cell
# rows it routed from 4,387 violations to none in seven rounds (runs/eco.rst).
INGRESS_ECO_FLOW  = $(MAKE) -j1 --no-print-directory --file=$(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(INGRESS_CONFIG) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=eco \
                    DONT_USE_CELLS="$(INGRESS_DONT_USE)" BLOCK_SDC=constraints/ingress_eco.sdc \
                    DETAILED_ROUTE_END_ITERATION=10
QUAD_ECO_FLOW     = $(MAKE) -j1 --no-print-directory --file=$(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(QUAD_CONFIG) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=eco \
                    QUAD_PARTITIONS=routed QUAD_VIEWS=$(QUAD_ECO_VIEWS) \
                    DONT_USE_CELLS="$(QUAD_DONT_USE)" BLOCK_SDC=constraints/quad_eco.sdc

# START AND FINISH
# $(1) level, $(2) its ECO flow command, $(3) rounds (1 or 2). The revision's lines of the ECO
# SDC are appended to the base's written SDC, which the later stages and 6_final.sdc carry.
# The router markers of the base's last route are the count that the first round's verdict
# compares against. With two rounds the first is the variant eco1, and the second starts
# from the database that its verdict left: the first round's result when kept, so that its
# misses on nets timed on estimates are repaired on extracted wires, and otherwise the base.
# A second round started from a round that was not kept could end on that round's markers
# (45 on the crossbar of commit 3b1587d). The base database stays beside each round as
# 5_2_route_base.odb, from which moves are measured.
define level_eco
$(1)_ECO_BASE    = build/flow/$(1)/results/asap7/$(1)/base
$(1)_ECO_FIRST   = build/flow/$(1)/results/asap7/$(1)/$(if $(filter 2,$(3)),eco1,eco)
$(1)_ECO_RESULTS = build/flow/$(1)/results/asap7/$(1)/eco
$(1)_ECO_REPORTS = build/flow/$(1)/reports/asap7/$(1)

.PHONY: $(1)-eco-route $(1)-eco1-route $(1)-eco-final $(1)-eco-views $(1)-eco
$(1)-$(if $(filter 2,$(3)),eco1,eco)-route: $$($(1)_ECO_BASE)/5_2_route.odb $$($(1)_ECO_BASE)/6_final.odb constraints/$(1)_eco.sdc
	mkdir -p $$($(1)_ECO_FIRST) $$($(1)_ECO_REPORTS)/$$(notdir $$($(1)_ECO_FIRST))
	if [ ! -e $$($(1)_ECO_FIRST)/5_2_route_base.odb ] || \
	   [ $$($(1)_ECO_BASE)/5_2_route.odb -nt $$($(1)_ECO_FIRST)/5_2_route_base.odb ] || \
	   [ constraints/$(1)_eco.sdc -nt $$($(1)_ECO_FIRST)/5_1_grt.sdc ]; then \
	  cp -p $$($(1)_ECO_BASE)/5_2_route.odb $$($(1)_ECO_FIRST)/5_2_route_base.odb; \
	  cp $$($(1)_ECO_FIRST)/5_2_route_base.odb $$($(1)_ECO_FIRST)/5_2_route.odb; \
	  { cat $$($(1)_ECO_BASE)/5_1_grt.sdc; grep -v '^source \[file join' constraints/$(1)_eco.sdc; } > $$($(1)_ECO_FIRST)/5_1_grt.sdc; \
	  drc=5_route_drc.rpt; [ -e $$($(1)_ECO_BASE)/5_2_route_repair.kept ] && drc=5_2_route_repair_drc.rpt; \
	  cp $$($(1)_ECO_REPORTS)/base/$$$$drc $$($(1)_ECO_REPORTS)/$$(notdir $$($(1)_ECO_FIRST))/5_route_drc.rpt; fi

ifeq ($(3),2)
$(1)-eco-route: $(1)-eco1-route-repair
	mkdir -p $$($(1)_ECO_RESULTS) $$($(1)_ECO_REPORTS)/eco
	if [ ! -e $$($(1)_ECO_RESULTS)/5_2_route_first.odb ] || \
	   [ $$($(1)_ECO_FIRST)/5_2_route_repair.done -nt $$($(1)_ECO_RESULTS)/5_2_route_first.odb ]; then \
	  cp -p $$($(1)_ECO_FIRST)/5_2_route.odb $$($(1)_ECO_RESULTS)/5_2_route_first.odb; \
	  touch $$($(1)_ECO_RESULTS)/5_2_route_first.odb; \
	  cp $$($(1)_ECO_RESULTS)/5_2_route_first.odb $$($(1)_ECO_RESULTS)/5_2_route.odb; \
	  cp -p $$($(1)_ECO_FIRST)/5_2_route_base.odb $$($(1)_ECO_FIRST)/5_1_grt.sdc $$($(1)_ECO_RESULTS)/; \
	  drc=5_route_drc.rpt; [ -e $$($(1)_ECO_FIRST)/5_2_route_repair.kept ] && drc=5_2_route_repair_drc.rpt; \
	  cp $$($(1)_ECO_REPORTS)/eco1/$$$$drc $$($(1)_ECO_REPORTS)/eco/5_route_drc.rpt; fi
endif

$(1)-eco-final: $(1)-eco-route-repair
	if [ ! -e $$($(1)_ECO_RESULTS)/6_final.odb ] || \
	   [ $$($(1)_ECO_RESULTS)/5_2_route.odb -nt $$($(1)_ECO_RESULTS)/6_final.odb ]; then \
	  $(2) do-5_3_fillcell do-5_route do-5_route.sdc do-finish && $(2) do-gds; fi

$(1)-eco: $(1)-eco-final
endef

# One round on the ingress, whose detailed route takes the longest.
$(eval $(call level_eco,crossbar,$$(CROSSBAR_ECO_FLOW),2))
$(eval $(call level_eco,ingress,$$(INGRESS_ECO_FLOW),1))
$(eval $(call level_eco,quad,$$(QUAD_ECO_FLOW),2))

# REPAIR
# Each round is the routed repair's stage with the level's ECO script, with its detailed route
# and restart on DRT-1231, and its verdict: a round's database replaces its input only if it
# leaves no more router markers and no worse slack or slew.
include flow/common/routed_repair.mk

$(eval $(call routed_repair,crossbar-eco1,$(crossbar_ECO_FIRST),$$(CROSSBAR_ECO_FLOW) FLOW_VARIANT=eco1,1,eco/crossbar.tcl $(ECO_SCRIPTS) constraints/crossbar_eco.sdc))
$(eval $(call routed_repair,crossbar-eco,$(crossbar_ECO_RESULTS),$$(CROSSBAR_ECO_FLOW),1,eco/crossbar.tcl $(ECO_SCRIPTS) constraints/crossbar_eco.sdc))
$(eval $(call routed_repair,ingress-eco,$(ingress_ECO_RESULTS),$$(INGRESS_ECO_FLOW),1,eco/ingress.tcl $(ECO_SCRIPTS) constraints/ingress_eco.sdc))
$(eval $(call routed_repair,quad-eco1,$(quad_ECO_FIRST),$$(QUAD_ECO_FLOW) FLOW_VARIANT=eco1,1,eco/quad.tcl $(ECO_SCRIPTS) constraints/quad_eco.sdc))
$(eval $(call routed_repair,quad-eco,$(quad_ECO_RESULTS),$$(QUAD_ECO_FLOW),1,eco/quad.tcl $(ECO_SCRIPTS) constraints/quad_eco.sdc))

# HAND-OFF VIEWS
# Written from the ECO's final databases into their own folder, which the top's ECO reads.
include flow/common/views.mk

VIEWS_DIR = $(ECO_VIEWS)
$(eval $(call level_views,ingress,$(ingress_ECO_RESULTS),$(VIEW_MACRO_LIBS)))
$(eval $(call level_views,crossbar,$(crossbar_ECO_RESULTS),))
$(eval $(call level_views,quad,$(quad_ECO_RESULTS),$(VIEW_MACRO_LIBS) \
  $(ECO_VIEWS)/ingress/ingress_CORNER.lib $(ECO_VIEWS)/crossbar/crossbar_CORNER.lib))
VIEWS_DIR = build/views

ingress-eco-views: ingress-eco-final
	$(MAKE) --no-print-directory $(patsubst $(VIEWS_DIR)/%,$(ECO_VIEWS)/%,$(call level_view_files,ingress))
crossbar-eco-views: crossbar-eco-final
	$(MAKE) --no-print-directory $(patsubst $(VIEWS_DIR)/%,$(ECO_VIEWS)/%,$(call level_view_files,crossbar))
quad-eco-views: quad-eco-final
	$(MAKE) --no-print-directory $(patsubst $(VIEWS_DIR)/%,$(ECO_VIEWS)/%,$(call level_view_files,quad))

# The top's ECO reads the partitions' ECO views.
quad-eco1-route: ingress-eco-views crossbar-eco-views

# CHANGED CELLS
# Share of added and resized cells and largest move, the ECO's final database against the base's.
.PHONY: ingress-eco-share crossbar-eco-share quad-eco-share eco-share-bad
ingress-eco-share crossbar-eco-share quad-eco-share: %-eco-share:
	mkdir -p build/checks/eco
	python3 scripts/eco_share.py --base $($*_ECO_BASE)/6_final.odb --eco $($*_ECO_RESULTS)/6_final.odb \
	  | tee build/checks/eco/$*.log

# Each bad input must fail the check, a changed database for both limits.
eco-share-bad:
	mkdir -p $(CHECK_CASES)
	CASE_SOURCE_ODB=$(crossbar_ECO_BASE)/6_final.odb CASE_ODB=$(CHECK_CASES)/eco_cells_changed.odb \
	  openroad -no_init -exit $(CASE_INPUTS)/eco_cells_changed.tcl > $(CHECK_CASES)/eco_cells_changed_edit.log 2>&1
	if python3 scripts/eco_share.py --base $(crossbar_ECO_BASE)/6_final.odb --eco $(CHECK_CASES)/eco_cells_changed.odb \
	  > $(CHECK_CASES)/eco_cells_changed.log; then \
	  echo "a changed crossbar passed"; exit 1; fi
	grep -q "^FAIL added or resized 3\.[0-9]*% of the cells" $(CHECK_CASES)/eco_cells_changed.log
	grep -q "^FAIL largest move of an existing cell 2\.500 um" $(CHECK_CASES)/eco_cells_changed.log
	if python3 scripts/eco_share.py --base $(crossbar_ECO_BASE)/6_final.odb --eco $(CASE_INPUTS)/not_a_database.odb \
	  > $(CHECK_CASES)/eco_not_a_database.log; then \
	  echo "a text file passed as a database"; exit 1; fi
	grep -q "^FAIL openroad could not read .*not an OpenDB Database" $(CHECK_CASES)/eco_not_a_database.log
	if python3 scripts/eco_share.py --base $(crossbar_ECO_BASE)/6_final.odb --eco $(CHECK_CASES)/missing.odb \
	  > $(CHECK_CASES)/eco_missing.log; then \
	  echo "a missing database passed"; exit 1; fi
	grep -q "^FAIL no database" $(CHECK_CASES)/eco_missing.log
	@echo "every bad input was caught"
