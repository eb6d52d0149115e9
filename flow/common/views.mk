# KIT LIBRARIES
# The flow reads the SS and FF cell libraries of these dates, and the FF SIMPLE group also
# ships a later release that the flow leaves out.
ASAP7_LIBS      = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEW_CELL_LIBS  = $(filter-out %_250407.lib.gz,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
                  $(foreach flavour,RVT LVT SLVT, \
                  $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(flavour)_$(1)_nldm_*.lib*))))
VIEW_MACRO_LIBS = $(ASAP7_LIBS)/fakeregfile_64x64.lib $(ASAP7_LIBS)/fakeram7_256x32.lib
VIEW_KIT_CORNER_slow = SS
VIEW_KIT_CORNER_fast = FF

BLOCK_VIEWS = openroad -exit -no_init -threads 4 flow/common/block_views.tcl

# HAND-OFF VIEWS
# $(1) design, $(2) results folder, $(3) macro and partition libraries, with CORNER for the
# corner's name. Abstract and timing models come from the final database and its SPEF, one
# session a corner, with the SDC read without port drivers. GDS, netlist, SPEF and SDC are
# the final ones.
VIEWS_DIR = build/views
VIEW_CORNERS = slow fast typical
VIEW_KIT_CORNER_typical = TT

define level_views
$(VIEWS_DIR)/$(1)/$(1)_views.sdc: constraints/$(1).sdc
	mkdir -p $(VIEWS_DIR)/$(1)
	sed '/set_driving_cell/d' $$< > $$@

$(VIEWS_DIR)/$(1)/$(1)_%.lib: $(2)/6_final.odb $(2)/6_final.spef $(VIEWS_DIR)/$(1)/$(1)_views.sdc
	VIEW_DESIGN=$(1) VIEW_CORNER=$$* VIEW_ODB=$(2)/6_final.odb VIEW_SPEF=$(2)/6_final.spef \
	VIEW_SDC=$(VIEWS_DIR)/$(1)/$(1)_views.sdc VIEW_DIR=$(VIEWS_DIR)/$(1) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	VIEW_LIBS="$$(call VIEW_CELL_LIBS,$$(VIEW_KIT_CORNER_$$*)) $$(subst CORNER,$$*,$(3))" \
	$$(BLOCK_VIEWS) > $(VIEWS_DIR)/$(1)/$(1)_$$*.log

$(VIEWS_DIR)/$(1)/$(1).lef: $(VIEWS_DIR)/$(1)/$(1)_slow.lib

$(VIEWS_DIR)/$(1)/$(1).%: $(2)/6_final.%
	mkdir -p $(VIEWS_DIR)/$(1)
	cp $$< $$@
endef

level_view_files = $(foreach name,$(1).gds $(1).lef $(1)_slow.lib $(1)_fast.lib $(1)_typical.lib \
                   $(1).v $(1).spef $(1).sdc,$(VIEWS_DIR)/$(1)/$(name))
