SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

BUILD   := $(abspath ../../build/murphi)
RUMUR   := rumur --threads 2 --pack-state off
CC      := gcc
CFLAGS  := -std=gnu11 -O2 -mcx16
LIMIT   := 300

# flow_table_cuts gives each flow its own entry, so that two one-flit cuts in
# a row drop a write-back, and flow_table_chain holds a fourth packet for a
# third cut.
MODELS  := link_credit flow_table flow_table_cuts flow_table_chain

# Each broken variant drops one rule of the design or adds one deliberate
# error. Every one of them must fail.
BROKEN  := link_credit_gap link_credit_refund \
           flow_table_wb flow_table_lost_pick flow_table_detour \
           flow_table_owner flow_table_early_promote \
           flow_table_completion_tick flow_table_lost_refresh \
           flow_table_restart_wins flow_table_newer_pick \
           flow_table_replaced_pick

# The newer pick also breaks the check of a packet's entry at its first
# departure, so that check is off and the run must end on the flow order.
EXPECT_flow_table_newer_pick := flow changed plane within the idle gap

off  = sed -E 's/^(  $(1) +): true;/\1: false;/'
held = sed -E 's/^(  HELD +): 2;/\1: $(1);/'

.PHONY: all broken clean
.SECONDARY:
.DELETE_ON_ERROR:

all: $(MODELS:%=$(BUILD)/%.pass)

broken: $(BROKEN:%=$(BUILD)/%.fail)

# CONFIGURATIONS
$(BUILD)/flow_table_cuts.m: flow_table.m | $(BUILD)
	$(call off,SHARED) $< | $(call held,3) > $@

$(BUILD)/flow_table_chain.m: flow_table.m | $(BUILD)
	$(call off,SHARED) $< | $(call held,4) > $@

# VARIANTS
$(BUILD)/link_credit_gap.m: link_credit.m | $(BUILD)
	sed 's/^  GAP_CUTS    : true;/  GAP_CUTS    : false;/' $< > $@

$(BUILD)/link_credit_refund.m: link_credit.m | $(BUILD)
	sed 's/^  if has_credit then$$/  if has_credit \& stored then/' $< > $@

$(BUILD)/flow_table_wb.m: flow_table.m | $(BUILD)
	$(call off,WB_WAITS) $< > $@

$(BUILD)/flow_table_lost_pick.m: flow_table.m | $(BUILD)
	$(call off,FORWARD_PENDING) $< > $@

$(BUILD)/flow_table_detour.m: flow_table.m | $(BUILD)
	$(call off,DETOUR_REFRESHES) $< > $@

$(BUILD)/flow_table_owner.m: flow_table.m | $(BUILD)
	$(call off,OWNER_DETOURS) $< > $@

$(BUILD)/flow_table_early_promote.m: flow_table.m | $(BUILD)
	$(call off,PROMOTE_AFTER_GAP) $< > $@

$(BUILD)/flow_table_completion_tick.m: flow_table.m | $(BUILD)
	$(call off,CHECKPOINT_AT_START) $< > $@

$(BUILD)/flow_table_lost_refresh.m: $(BUILD)/flow_table_cuts.m
	$(call off,DROPPED_WB_RESTARTS) $< > $@

$(BUILD)/flow_table_restart_wins.m: $(BUILD)/flow_table_cuts.m
	$(call off,RESTART_WINS) $< > $@

$(BUILD)/flow_table_newer_pick.m: $(BUILD)/flow_table_cuts.m
	$(call off,WAITING_PICK_KEPT) $< | $(call off,CHECK_ENTRY_PLANE) > $@

$(BUILD)/flow_table_replaced_pick.m: $(BUILD)/flow_table_chain.m
	$(call off,REPLACED_PICK_KEPT) $< > $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

# BUILD AND RUN
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	grep 'states, ' $(BUILD)/$*.log | tee $@

$(BUILD)/%.fail: $(BUILD)/%.bin
	if timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; then echo "$* was not caught"; exit 1; fi
	grep -A2 'error trace for' $(BUILD)/$*.log | tail -1 | tee $@
	test -s $@
	grep -q '$(EXPECT_$*)' $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
