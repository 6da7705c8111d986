# Remap engine build

SHELL := /bin/bash
BUILD := build
THREADS := 4
SIGNOFF := signoff

.PHONY: all test bench mutants early checks signoff views clean

all: views

include flow/flow.mk
include model/model.mk

# Function checks of both levels, as CI runs them
bench:
	$(SIGNOFF) run signoff/remap_channel.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench_remap_channel
	$(SIGNOFF) run signoff/remap_engine.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench_remap_engine

# Constraints and taps of both levels before routing
early: channel-global-place engine-synth
	$(SIGNOFF) run signoff/remap_channel.toml -j $(THREADS) --early $(BUILD)/remap_channel/global_place.odb
	$(SIGNOFF) run signoff/remap_engine.toml -j $(THREADS) --early $(BUILD)/remap_engine/synth.v

# Floorplan and scan targets of the placed partition
checks: channel-global-place
	cd $(CURDIR) && openroad -exit -no_init -no_splash -threads $(THREADS) \
	  scripts/check_floorplan.tcl remap_channel $(BUILD)/remap_channel/global_place.odb

test: bench early checks

clean:
	rm -rf $(BUILD)/*
