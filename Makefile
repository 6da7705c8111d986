# Remap engine build

SHELL := /bin/bash
BUILD := build
THREADS := 4
SIGNOFF := signoff

.PHONY: all test bench mutants early checks signoff views clean four-state four-state-cases

all: views

include flow/flow.mk
include model/model.mk

# Function checks of both levels, as CI runs them
bench:
	$(SIGNOFF) run signoff/remap_channel.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench_remap_channel
	$(SIGNOFF) run signoff/remap_engine.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench_remap_engine

# Constraints and taps of both levels before routing
# CI places only the partition, so the engine is judged on its netlist, with the channel's
# views from the partition's global placement.
ENGINE_EARLY ?= $(BUILD)/remap_engine/synth.v
early: channel-global-place channel-views engine-synth
	$(SIGNOFF) run signoff/remap_channel.toml -j $(THREADS) --early $(BUILD)/remap_channel/global_place.odb \
	  --out $(BUILD)/signoff/remap_channel.early
	$(SIGNOFF) run signoff/remap_engine.toml -j $(THREADS) --early $(ENGINE_EARLY) \
	  --out $(BUILD)/signoff/remap_engine.early

# Floorplan and scan targets of the placed partition, and the bad cases that the check must fail
checks: channel-check check-cases

test: bench early checks

clean:
	rm -rf $(BUILD)/*

# Four-state simulation after reset, and its own fault case, which must fail
four-state:
	FLOW_HOME=$(FLOW_HOME) scripts/four_state.sh

four-state-cases:
	! FLOW_HOME=$(FLOW_HOME) scripts/four_state.sh $(CURDIR)/tests/cases/four_state_unreset_skid_count.patch
