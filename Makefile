SHELL  := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
export TMPDIR := /tmp

LEVELS  := ingress crossbar quad
SIGNOFF ?= signoff

.PHONY: all ci ci-bench ci-mutants ci-early ci-floorplan model cases cases-check

all: ci

include $(wildcard flow/*.mk)

# REFERENCE MODEL CASES
cases:
	python3 model/gen_cases.py --out tests/cases

cases-check:
	rm -rf build/cases
	python3 model/gen_cases.py --out build/cases
	diff -r -x "floorplan_*" -x checks tests/cases build/cases

# MODEL CHECKING (outside CI)
model:
	$(MAKE) -C model/murphi

# SIGN-OFF IN CI
# Coverage is judged once, at the top, whose bench reaches every module.
ci-bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff-ci/$$level-bench; \
	done
	$(SIGNOFF) run signoff/quad.toml --only coverage --out build/signoff-ci/quad-coverage

ci-mutants:
	$(SIGNOFF) run signoff/quad.toml --only mutants -j 8 --out build/signoff-ci/quad-mutants

ci-early: ingress-ci crossbar-synth quad-synth
	$(SIGNOFF) run signoff/ingress.toml --early $(INGRESS_RESULTS)/3_3_place_gp.odb --out build/signoff-ci/ingress-early
	$(SIGNOFF) run signoff/crossbar.toml --early $(CROSSBAR_RESULTS)/1_2_yosys.v --out build/signoff-ci/crossbar-early
	$(SIGNOFF) run signoff/quad.toml --early $(QUAD_RESULTS)/1_2_yosys.v --out build/signoff-ci/quad-early

ci-floorplan: ingress-ci
	$(MAKE) --no-print-directory ingress-check-bad INGRESS_ODB=$(INGRESS_RESULTS)/3_3_place_gp.odb

# RESET DOMAINS
# Each flop that a reset pin sets or clears asynchronously, and the state its output reaches in
# the flattened RTL. The bad inputs are a load and a memory write enabled under such a reset, and
# a design description that does not exist.
RESET_DOMAIN_CASE = $(CASE_INPUTS)/reset_domain_load

.PHONY: check-reset-domains reset-domains-bad
check-reset-domains:
	python3 scripts/check_reset_domains.py --design designs/quad.json --out $(CHECKS)/reset_domains

reset-domains-bad:
	mkdir -p $(CHECK_CASES)
	if python3 scripts/check_reset_domains.py --design $(RESET_DOMAIN_CASE)/design.json \
	  --out $(CHECK_CASES)/reset_domain_load > $(CHECK_CASES)/reset_domain_load.log; then \
	  echo "a load enabled under an asynchronously asserted reset passed"; exit 1; fi
	grep -qP "^cfg_rst_sync_n\tregister\tsetting\\[7:0\\]\t" $(CHECK_CASES)/reset_domain_load/report.txt
	grep -qP "^cfg_rst_sync_n\tmacro input\tu_ram\\.we_in\t" $(CHECK_CASES)/reset_domain_load/report.txt
	if python3 scripts/check_reset_domains.py --design $(RESET_DOMAIN_CASE)/missing.json \
	  --out $(CHECK_CASES)/reset_domain_missing > $(CHECK_CASES)/reset_domain_missing.log; then \
	  echo "a missing design description passed"; exit 1; fi
	grep -q "^FAIL no design description" $(CHECK_CASES)/reset_domain_missing.log

ci: cases-check ci-bench ci-mutants ci-early ci-floorplan check-reset-domains reset-domains-bad

# HAND-OFF VIEWS
# GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of every level and both revisions:
# the base in build/views/LEVEL, the ECO revision in build/views-eco/LEVEL.
.PHONY: views views-base views-eco signoff signoff-levels signoff-checks
views: views-base views-eco
views-base: ingress-views crossbar-views quad-views
views-eco: ingress-eco-views crossbar-eco-views quad-eco-views

# SIGN-OFF OUTSIDE CI
# Every level is rebuilt to GDS and judged whole. The partitions are built side by side
# (make -j3 signoff), and each partition's run starts once its own views are written, while
# the top is built; the top's run comes last, since its levels check reads theirs. The
# project's own checks then run on the final databases. Each run and check records its
# outcome in build/signoff-make, and the target fails at the end unless all passed. The flow's own
# steps run one at a time (-j1 in the flow commands) whatever make's job count.
SIGNOFF_FLAGS ?=
SIGNOFF_STATE  = build/signoff-make
FINAL_CHECKS = CHECK_INGRESS_ODB=$(INGRESS_RESULTS)/6_final.odb CHECK_CROSSBAR_ODB=$(CROSSBAR_RESULTS)/6_final.odb \
               CHECK_QUAD_ODB=$(QUAD_RESULTS)/6_final.odb
OWN_CHECKS   = scan-shift-sim four-state-sim check-utilization check-outline check-hold-buffers \
               check-slvt flat-timing check-reset-domains

.PHONY: signoff-ingress signoff-crossbar signoff-quad signoff-own-checks
signoff-ingress: ingress-views
signoff-crossbar: crossbar-views
signoff-quad: quad-views signoff-ingress signoff-crossbar

# A run whose misses are all listed exits 0 with SIGNOFF OPEN, which is recorded as open.
signoff-ingress signoff-crossbar signoff-quad:
	mkdir -p $(SIGNOFF_STATE)
	$(SIGNOFF) run signoff/$(@:signoff-%=%).toml $(SIGNOFF_FLAGS) > $(SIGNOFF_STATE)/$(@:signoff-%=%).log 2>&1 || true
	case "$$(grep -o '^SIGNOFF [A-Z]*' $(SIGNOFF_STATE)/$(@:signoff-%=%).log | tail -1)" in \
	  "SIGNOFF PASS") echo pass ;; "SIGNOFF OPEN") echo open ;; *) echo fail ;; \
	esac > $(SIGNOFF_STATE)/$(@:signoff-%=%).status
	tail -3 $(SIGNOFF_STATE)/$(@:signoff-%=%).log

signoff-own-checks: quad-views
	mkdir -p $(SIGNOFF_STATE)
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(FINAL_CHECKS) > $(SIGNOFF_STATE)/$$check.log 2>&1; \
	  then echo pass; else echo fail; fi > $(SIGNOFF_STATE)/$$check.status; \
	done

# ECO REVISION
# Each level's ECO starts once its base database is final, beside the later base steps, and the
# top's once the partitions' ECO views are written. A failed ECO step is recorded like a failed
# run, and what the base built still stands. The revision's runs write to build/so-LEVEL-eco,
# where the top's run reads the partitions' reports.
ECO_CHECKS_DIR = build/checks-eco
ECO_CHECKS   = CHECKS=$(ECO_CHECKS_DIR) \
               CHECK_INGRESS_ODB=$(ingress_ECO_RESULTS)/6_final.odb \
               CHECK_CROSSBAR_ODB=$(crossbar_ECO_RESULTS)/6_final.odb \
               CHECK_QUAD_ODB=$(quad_ECO_RESULTS)/6_final.odb \
               FLAT_INGRESS_DIR=$(ECO_VIEWS)/ingress FLAT_CROSSBAR_DIR=$(ECO_VIEWS)/crossbar \
               FLAT_QUAD_DIR=$(ECO_VIEWS)/quad \
               IR_INGRESS_REPORT=build/so-ingress-eco/report.json \
               IR_CROSSBAR_REPORT=build/so-crossbar-eco/report.json \
               IR_QUAD_REPORT=build/so-quad-eco/report.json
ECO_OWN_CHECKS = ingress-eco-share crossbar-eco-share quad-eco-share check-hold-buffers check-slvt \
                 flat-timing

.PHONY: eco-flow-ingress eco-flow-crossbar eco-flow-quad signoff-ingress-eco signoff-crossbar-eco \
        signoff-quad-eco signoff-eco-checks
eco-flow-ingress: ingress-views
eco-flow-crossbar: crossbar-views
eco-flow-quad: quad-views eco-flow-ingress eco-flow-crossbar

# The top's ECO reads the partitions' ECO views, so it is not started where one of them failed,
# which would only build that partition's ECO again.
# The check and the build are one shell command, since an exit in one recipe line does not
# stop the next.
eco-flow-ingress eco-flow-crossbar eco-flow-quad:
	mkdir -p $(SIGNOFF_STATE)
	if [ $@ = eco-flow-quad ]; then for level in ingress crossbar; do \
	  grep -qx pass $(SIGNOFF_STATE)/$$level-eco-flow.status 2>/dev/null && continue; \
	  echo "the $$level ECO failed" > $(SIGNOFF_STATE)/quad-eco-flow.log; echo fail > $(SIGNOFF_STATE)/quad-eco-flow.status; exit 0; \
	done; fi; \
	if $(MAKE) --no-print-directory $(@:eco-flow-%=%)-eco-views > $(SIGNOFF_STATE)/$(@:eco-flow-%=%)-eco-flow.log 2>&1; \
	then echo pass; else echo fail; fi > $(SIGNOFF_STATE)/$(@:eco-flow-%=%)-eco-flow.status

signoff-ingress-eco: eco-flow-ingress signoff-ingress
signoff-crossbar-eco: eco-flow-crossbar signoff-crossbar
signoff-quad-eco: eco-flow-quad signoff-quad signoff-ingress-eco signoff-crossbar-eco

signoff-ingress-eco signoff-crossbar-eco signoff-quad-eco:
	mkdir -p $(SIGNOFF_STATE)
	$(SIGNOFF) run signoff/$(@:signoff-%-eco=%)_eco.toml $(SIGNOFF_FLAGS) --out build/so-$(@:signoff-%=%) \
	  > $(SIGNOFF_STATE)/$(@:signoff-%=%).log 2>&1 || true
	case "$$(grep -o '^SIGNOFF [A-Z]*' $(SIGNOFF_STATE)/$(@:signoff-%=%).log | tail -1)" in \
	  "SIGNOFF PASS") echo pass ;; "SIGNOFF OPEN") echo open ;; *) echo fail ;; \
	esac > $(SIGNOFF_STATE)/$(@:signoff-%=%).status
	tail -3 $(SIGNOFF_STATE)/$(@:signoff-%=%).log

signoff-eco-checks: signoff-quad-eco
	for check in $(ECO_OWN_CHECKS) check-ir-split; do \
	  if $(MAKE) --no-print-directory $$check $(ECO_CHECKS) > $(SIGNOFF_STATE)/$$check-eco.log 2>&1; \
	  then echo pass; else echo fail; fi > $(SIGNOFF_STATE)/$$check-eco.status; \
	done

# The IR split reads every level's run.
signoff: signoff-quad signoff-own-checks signoff-eco-checks
	if $(MAKE) --no-print-directory check-ir-split > $(SIGNOFF_STATE)/check-ir-split.log 2>&1; \
	then echo pass; else echo fail; fi > $(SIGNOFF_STATE)/check-ir-split.status
	failed=""; \
	for step in ingress crossbar quad $(OWN_CHECKS) check-ir-split \
	    $(addsuffix -eco-flow,ingress crossbar quad) ingress-eco crossbar-eco quad-eco \
	    $(addsuffix -eco,$(ECO_OWN_CHECKS) check-ir-split); do \
	  status=$$(cat $(SIGNOFF_STATE)/$$step.status 2>/dev/null || echo missing); \
	  echo "$$step: $$status"; \
	  [ "$$status" = pass ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# LAYOUT PICTURES
# Each level's final GDS as drawn for the README and the run records. The top's GDS
# holds the partitions' layout, and a partition it leaves empty is read from the views.
PICTURE_BUILD ?= build
PICTURES = runs/quad_layout.png runs/ingress_layout.png runs/crossbar_layout.png

.PHONY: pictures placed-cells picture-boxes
pictures: $(PICTURES)

runs/quad_layout.png: $(PICTURE_BUILD)/flow/quad/results/asap7/quad/base/6_final.gds
runs/ingress_layout.png: $(PICTURE_BUILD)/flow/ingress/results/asap7/ingress/base/6_final.gds
runs/crossbar_layout.png: $(PICTURE_BUILD)/flow/crossbar/results/asap7/crossbar/base/6_final.gds

$(PICTURES): runs/%_layout.png: scripts/layout_picture.py
	python3 scripts/layout_picture.py $* --build $(PICTURE_BUILD) --png $@

# PLACED CELLS
# Standard cells of every level's final database, with fill, decap and taps counted apart.
placed-cells:
	for level in $(LEVELS); do \
	  CELLS_ODB=$(PICTURE_BUILD)/flow/$$level/results/asap7/$$level/base/6_final.odb \
	    openroad -no_init -no_splash -threads 1 -exit scripts/placed_cells.tcl | grep "^$$level "; \
	done

# Boxes of the die, partitions, memories and cells of a database, as in runs/quad_placed.png.
PICTURE_ODB ?= $(QUAD_RESULTS)/6_final.odb
PICTURE_PNG ?= build/picture/boxes.png

picture-boxes:
	mkdir -p build/picture
	LAYOUT_ODB=$(PICTURE_ODB) LAYOUT_BOXES=build/picture/boxes.txt openroad -no_init -exit scripts/layout_boxes.tcl > build/picture/boxes.log
	$(PYTHON_EXE) scripts/layout_png.py --boxes build/picture/boxes.txt --png $(PICTURE_PNG) --width 240 --height 470
