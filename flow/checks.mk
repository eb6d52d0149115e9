# PROJECT CHECKS
# Databases default to the placed ones. Point CHECK_*_ODB at later stages as they come.
CHECKS     ?= build/checks
CHECK_CASES = build/checks/cases
CASE_INPUTS = tests/cases/checks

CHECK_INGRESS_ODB  ?= $(INGRESS_RESULTS)/3_place.odb
CHECK_CROSSBAR_ODB ?= $(CROSSBAR_RESULTS)/3_6_place_repair_timing.odb
CHECK_QUAD_ODB     ?= $(QUAD_RESULTS)/3_6_place_repair_timing.odb

# Utilization is judged where the flow starts, on the floorplan.
CHECK_INGRESS_FLOORPLAN  ?= $(INGRESS_RESULTS)/2_floorplan.odb
CHECK_CROSSBAR_FLOORPLAN ?= $(CROSSBAR_RESULTS)/2_floorplan.odb

# The IR figures come from each level's whole signoff run.
IR_REPORTS ?= build/signoff

SCAN_LEVELS  ?= ingress crossbar quad
SCAN_TARGETS  = $(addprefix scan-shift-,$(SCAN_LEVELS))
SCAN_ODB_ingress  = $(CHECK_INGRESS_ODB)
SCAN_ODB_crossbar = $(CHECK_CROSSBAR_ODB)
SCAN_ODB_quad     = $(CHECK_QUAD_ODB)

.PHONY: scan-shift-sim $(SCAN_TARGETS) four-state-sim check-utilization check-outline check-hold-buffers \
        check-slvt check-ir-split checks-bad scan-shift-bad four-state-bad utilization-bad \
        outline-bad hold-buffers-bad slvt-bad ir-split-bad

# SCAN SHIFT
# The quad's run shifts all 24 chains, through the partitions' own netlists.
scan-shift-sim: $(SCAN_TARGETS)

$(SCAN_TARGETS): scan-shift-%:
	python3 scripts/scan_shift_sim.py --level $* --odb $(SCAN_ODB_$*) --ingress-odb $(CHECK_INGRESS_ODB) \
	  --crossbar-odb $(CHECK_CROSSBAR_ODB) --out $(CHECKS)/scan_shift/$*

# FOUR-STATE RESET
four-state-sim:
	python3 scripts/four_state_sim.py --quad $(QUAD_RESULTS)/1_2_yosys.v --ingress $(INGRESS_RESULTS)/1_2_yosys.v \
	  --crossbar $(CROSSBAR_RESULTS)/1_2_yosys.v --out $(CHECKS)/four_state

# FLOORPLAN AND CELL BUDGETS
check-utilization:
	python3 scripts/check_utilization.py --level ingress --odb $(CHECK_INGRESS_FLOORPLAN)
	python3 scripts/check_utilization.py --level crossbar --odb $(CHECK_CROSSBAR_FLOORPLAN)

check-outline:
	python3 scripts/check_outline.py --odb $(CHECK_QUAD_ODB)

check-hold-buffers:
	python3 scripts/check_hold_buffers.py --level ingress --odb $(CHECK_INGRESS_ODB)
	python3 scripts/check_hold_buffers.py --level crossbar --odb $(CHECK_CROSSBAR_ODB)

check-slvt:
	python3 scripts/check_slvt.py --level ingress --odb $(CHECK_INGRESS_ODB)
	python3 scripts/check_slvt.py --level crossbar --odb $(CHECK_CROSSBAR_ODB)
	python3 scripts/check_slvt.py --level quad --odb $(CHECK_QUAD_ODB)

IR_INGRESS_REPORT  ?= $(IR_REPORTS)/ingress/report.json
IR_CROSSBAR_REPORT ?= $(IR_REPORTS)/crossbar/report.json
IR_QUAD_REPORT     ?= $(IR_REPORTS)/quad/report.json

check-ir-split:
	python3 scripts/check_ir_split.py --ingress $(IR_INGRESS_REPORT) \
	  --crossbar $(IR_CROSSBAR_REPORT) --quad $(IR_QUAD_REPORT)

# BAD INPUTS
# Each bad input must fail its check, for its own reason.
checks-bad: scan-shift-bad four-state-bad utilization-bad outline-bad hold-buffers-bad slvt-bad ir-split-bad
	@echo "every bad input was caught"

scan-shift-bad:
	mkdir -p $(CHECK_CASES)
	SCAN_ODB=$(CHECK_CROSSBAR_ODB) CASE_ODB=$(CHECK_CASES)/scan_enable_tied.odb \
	  openroad -no_init -exit $(CASE_INPUTS)/scan_enable_tied.tcl > $(CHECK_CASES)/scan_enable_tied_edit.log 2>&1
	if python3 scripts/scan_shift_sim.py --level crossbar --odb $(CHECK_CASES)/scan_enable_tied.odb \
	  --out $(CHECK_CASES)/scan_enable_tied > $(CHECK_CASES)/scan_enable_tied.log; then \
	  echo "a flop with its scan enable tied low passed the scan shift"; exit 1; fi
	grep -q "^ *2 .* FAIL pattern lost" $(CHECK_CASES)/scan_enable_tied.log
	SCAN_ODB=$(CHECK_CROSSBAR_ODB) CASE_ODB=$(CHECK_CASES)/scan_dropped_flop.odb \
	  openroad -no_init -exit $(CASE_INPUTS)/scan_dropped_flop.tcl > $(CHECK_CASES)/scan_dropped_flop_edit.log 2>&1
	if python3 scripts/scan_shift_sim.py --level crossbar --odb $(CHECK_CASES)/scan_dropped_flop.odb \
	  --out $(CHECK_CASES)/scan_dropped_flop > $(CHECK_CASES)/scan_dropped_flop.log; then \
	  echo "a flop left out of its chain passed the scan shift"; exit 1; fi
	grep -q "^FAIL the chains hold 1557 of the 1558 scan flops of crossbar" $(CHECK_CASES)/scan_dropped_flop.log

four-state-bad:
	mkdir -p $(CHECK_CASES)
	python3 $(CASE_INPUTS)/four_state_unreset_flop.py $(QUAD_RESULTS)/1_2_yosys.v $(CHECK_CASES)/quad_unreset.v
	if python3 scripts/four_state_sim.py --quad $(CHECK_CASES)/quad_unreset.v --ingress $(INGRESS_RESULTS)/1_2_yosys.v \
	  --crossbar $(CROSSBAR_RESULTS)/1_2_yosys.v --out $(CHECK_CASES)/four_state_unreset \
	  > $(CHECK_CASES)/four_state_unreset.log; then \
	  echo "an unreset axi_phase flop passed the four-state simulation"; exit 1; fi
	grep -q "^axi_phase .* FAIL x at cycle 1 after reset" $(CHECK_CASES)/four_state_unreset.log

utilization-bad:
	mkdir -p $(CHECK_CASES)
	CASE_SOURCE_ODB=$(CHECK_CROSSBAR_FLOORPLAN) CASE_ODB=$(CHECK_CASES)/rows_removed.odb \
	  openroad -no_init -exit $(CASE_INPUTS)/utilization_rows_removed.tcl > $(CHECK_CASES)/rows_removed_edit.log 2>&1
	if python3 scripts/check_utilization.py --level crossbar --odb $(CHECK_CASES)/rows_removed.odb \
	  > $(CHECK_CASES)/rows_removed.log; then \
	  echo "a floorplan without a quarter of its rows passed"; exit 1; fi
	grep -q "^FAIL utilization 7[0-9].[0-9]%, target 50%" $(CHECK_CASES)/rows_removed.log
	if python3 scripts/check_utilization.py --level crossbar --odb $(CASE_INPUTS)/not_a_database.odb \
	  > $(CHECK_CASES)/utilization_not_a_database.log; then \
	  echo "a text file passed as a database"; exit 1; fi
	grep -q "^FAIL openroad could not read .*not an OpenDB Database" $(CHECK_CASES)/utilization_not_a_database.log

outline-bad:
	mkdir -p $(CHECK_CASES)
	CASE_SOURCE_ODB=$(CHECK_QUAD_ODB) CASE_ODB=$(CHECK_CASES)/wide_channel.odb \
	  openroad -no_init -exit $(CASE_INPUTS)/outline_wide_channel.tcl > $(CHECK_CASES)/wide_channel_edit.log 2>&1
	if python3 scripts/check_outline.py --odb $(CHECK_CASES)/wide_channel.odb > $(CHECK_CASES)/wide_channel.log; then \
	  echo "a 14.85 um channel passed"; exit 1; fi
	grep -q "^u_ingress3 / u_ingress2 *14.850 .* FAIL wider than 12 um" $(CHECK_CASES)/wide_channel.log
	CASE_SOURCE_ODB=$(CHECK_QUAD_ODB) CASE_ODB=$(CHECK_CASES)/short_die.odb \
	  openroad -no_init -exit $(CASE_INPUTS)/outline_short_die.tcl > $(CHECK_CASES)/short_die_edit.log 2>&1
	if python3 scripts/check_outline.py --odb $(CHECK_CASES)/short_die.odb > $(CHECK_CASES)/short_die.log; then \
	  echo "a die cut to 300 um of height passed"; exit 1; fi
	grep -q "^FAIL outline [0-9.]* x 300.000 um, 1\.[0-6][0-9]:1" $(CHECK_CASES)/short_die.log

hold-buffers-bad:
	mkdir -p $(CHECK_CASES)
	CASE_SOURCE_ODB=$(CHECK_CROSSBAR_ODB) CASE_ODB=$(CHECK_CASES)/hold_buffers.odb \
	  openroad -no_init -exit $(CASE_INPUTS)/hold_buffers_added.tcl > $(CHECK_CASES)/hold_buffers_edit.log 2>&1
	if python3 scripts/check_hold_buffers.py --level crossbar --odb $(CHECK_CASES)/hold_buffers.odb \
	  > $(CHECK_CASES)/hold_buffers.log; then \
	  echo "3,000 hold buffers passed"; exit 1; fi
	grep -q "^FAIL hold buffers 1[0-9].[0-9]*% of the cell area" $(CHECK_CASES)/hold_buffers.log
	if python3 scripts/check_hold_buffers.py --level ingress --odb $(CHECK_CROSSBAR_ODB) \
	  > $(CHECK_CASES)/hold_wrong_level.log; then \
	  echo "the crossbar passed as an ingress"; exit 1; fi
	grep -q "^FAIL .* holds crossbar, not ingress" $(CHECK_CASES)/hold_wrong_level.log

slvt-bad:
	mkdir -p $(CHECK_CASES)
	CASE_SOURCE_ODB=$(CHECK_CROSSBAR_ODB) CASE_ODB=$(CHECK_CASES)/slvt_swapped.odb \
	  openroad -no_init -exit $(CASE_INPUTS)/slvt_swapped.tcl > $(CHECK_CASES)/slvt_swapped_edit.log 2>&1
	if python3 scripts/check_slvt.py --level crossbar --odb $(CHECK_CASES)/slvt_swapped.odb \
	  > $(CHECK_CASES)/slvt_swapped.log; then \
	  echo "a crossbar with a third of its cells in SLVT passed"; exit 1; fi
	grep -q "^FAIL SLVT 3[0-9].[0-9]% of the cells" $(CHECK_CASES)/slvt_swapped.log
	if python3 scripts/check_slvt.py --level quad --odb $(CHECK_CASES)/missing.odb > $(CHECK_CASES)/slvt_missing.log; then \
	  echo "a missing database passed"; exit 1; fi
	grep -q "^FAIL no database" $(CHECK_CASES)/slvt_missing.log

# Fixtures in the shape of signoff's report.json: the figures within their
# shares must pass, and each bad one must fail.
ir-split-bad:
	mkdir -p $(CHECK_CASES)
	python3 scripts/check_ir_split.py --ingress $(CASE_INPUTS)/ir_split/ingress.json \
	  --crossbar $(CASE_INPUTS)/ir_split/crossbar.json --quad $(CASE_INPUTS)/ir_split/quad.json > $(CHECK_CASES)/ir_within.log
	if python3 scripts/check_ir_split.py --ingress $(CASE_INPUTS)/ir_split/ingress_over.json \
	  --crossbar $(CASE_INPUTS)/ir_split/crossbar.json --quad $(CASE_INPUTS)/ir_split/quad.json > $(CHECK_CASES)/ir_over.log; then \
	  echo "an ingress drop of 1.31% passed"; exit 1; fi
	grep -q "^ingress *1.31 *1.00  FAIL" $(CHECK_CASES)/ir_over.log
	if python3 scripts/check_ir_split.py --ingress $(CASE_INPUTS)/ir_split/ingress.json \
	  --crossbar $(CASE_INPUTS)/ir_split/crossbar.json --quad $(CASE_INPUTS)/ir_split/quad_not_run.json > $(CHECK_CASES)/ir_not_run.log; then \
	  echo "a report without the ir check passed"; exit 1; fi
	grep -q "^FAIL quad: the ir check was not run" $(CHECK_CASES)/ir_not_run.log

# FLAT TIMING
# Every level's final netlist and SPEF, at the slow and the fast corner in both modes, under the
# top's SDC and the ingress's macro derates.
FLAT_INGRESS_DIR  ?= $(VIEWS_DIR)/ingress
FLAT_CROSSBAR_DIR ?= $(VIEWS_DIR)/crossbar
FLAT_QUAD_DIR     ?= $(VIEWS_DIR)/quad
FLAT_SDC           = constraints/quad.sdc
FLAT_MACRO_SDC     = constraints/macro_derate.sdc

.PHONY: flat-timing
flat-timing:
	mkdir -p $(CHECKS)
	failed=""; \
	for mode in func shift; do for corner in slow fast; do \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$(CHECKS)/flat FLAT_SDC=$(FLAT_SDC) FLAT_MACRO_SDC=$(FLAT_MACRO_SDC) \
	  FLAT_INGRESS=$(FLAT_INGRESS_DIR)/ingress.v FLAT_INGRESS_SPEF=$(FLAT_INGRESS_DIR)/ingress.spef \
	  FLAT_CROSSBAR=$(FLAT_CROSSBAR_DIR)/crossbar.v FLAT_CROSSBAR_SPEF=$(FLAT_CROSSBAR_DIR)/crossbar.spef \
	  FLAT_QUAD=$(FLAT_QUAD_DIR)/quad.v FLAT_QUAD_SPEF=$(FLAT_QUAD_DIR)/quad.spef \
	  sta -no_init -exit scripts/flat_timing.tcl > $(CHECKS)/flat_$${corner}_$$mode.log 2>&1 || failed="$$failed $$corner/$$mode"; \
	  grep "^FLAT " $(CHECKS)/flat_$${corner}_$$mode.log || tail -3 $(CHECKS)/flat_$${corner}_$$mode.log; \
	done; done; \
	if [ -n "$$failed" ]; then echo "flat timing failed at:$$failed"; exit 1; fi
