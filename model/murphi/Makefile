SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

BUILD   := $(abspath ../../build/murphi)
RUMUR   := rumur --threads 2 --pack-state off
CC      := gcc
CFLAGS  := -std=gnu11 -O2 -mcx16
LIMIT   := 300

MODELS  := link_credit flow_table

# Each broken variant is one rule changed back to the written text or one
# deliberate error. Every one of them must fail.
BROKEN  := link_credit_gap link_credit_refund \
           flow_table_cut flow_table_detour flow_table_owner

.PHONY: all broken clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

broken: $(BROKEN:%=$(BUILD)/%.fail)

# VARIANTS
$(BUILD)/link_credit_gap.m: link_credit.m | $(BUILD)
	sed 's/^  GAP_CUTS    : true;/  GAP_CUTS    : false;/' $< > $@

$(BUILD)/link_credit_refund.m: link_credit.m | $(BUILD)
	sed 's/^  if has_credit then$$/  if has_credit \& stored then/' $< > $@

$(BUILD)/flow_table_cut.m: flow_table.m | $(BUILD)
	sed 's/^  CUT_HEAD_DISCARD     : true;/  CUT_HEAD_DISCARD     : false;/' $< > $@

$(BUILD)/flow_table_detour.m: flow_table.m | $(BUILD)
	sed 's/^  DETOUR_BLOCKS_EXPIRY : true;/  DETOUR_BLOCKS_EXPIRY : false;/' $< > $@

$(BUILD)/flow_table_owner.m: flow_table.m | $(BUILD)
	sed 's/^  OWNER_DETOURS        : true;/  OWNER_DETOURS        : false;/' $< > $@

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

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
