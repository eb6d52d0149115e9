# CROSSBAR PARTITION
CROSSBAR_CONFIG  = flow/crossbar/config.mk
CROSSBAR_RESULTS = build/flow/crossbar/results/asap7/crossbar/base
CROSSBAR_LOGS    = build/flow/crossbar/logs/asap7/crossbar/base

# The platform overwrites DONT_USE_CELLS, so the list must come from make's command line.
# DFFHQx4 has no scan twin, and synthesis maps to RVT only so that LVT and SLVT are left to repair.
CROSSBAR_DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
CROSSBAR_SYNTH_DONT_USE = *_ASAP7_75t_L *_ASAP7_75t_SL

CROSSBAR_FLOW = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CROSSBAR_CONFIG) NUM_CORES=4

.PHONY: crossbar-synth crossbar-place

crossbar-synth:
	$(CROSSBAR_FLOW) DONT_USE_CELLS="$(CROSSBAR_DONT_USE) $(CROSSBAR_SYNTH_DONT_USE)" synth

# Placement ends with a setup repair, which the stock place step leaves to CTS.
crossbar-place: crossbar-synth
	$(CROSSBAR_FLOW) DONT_USE_CELLS="$(CROSSBAR_DONT_USE)" place
	$(CROSSBAR_FLOW) DONT_USE_CELLS="$(CROSSBAR_DONT_USE)" $(CROSSBAR_RESULTS)/3_6_place_repair_timing.odb
