# Remap engine build

SHELL := /bin/bash
BUILD := build
THREADS := 4
SIGNOFF := signoff

.PHONY: all test function function-channel function-engine bench bench-cases early early-channel early-engine checks signoff views clean four-state four-state-cases \
  make-order make-order-cases

all: views

include flow/flow.mk
include model/model.mk
include scripts/scan_shift.mk
include scripts/checks.mk

# Function checks of both levels, side by side: CI adds mutants and coverage
SIGNOFF_JOBS := 4
FUNCTION_CHECKS := lock,design,bench,mutants,coverage
function:
	$(MAKE) --no-print-directory -j2 --output-sync=target function-channel function-engine

function-channel:
	$(SIGNOFF) run signoff/remap_channel.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function_remap_channel

function-engine:
	$(SIGNOFF) run signoff/remap_engine.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function_remap_engine

bench:
	$(SIGNOFF) run signoff/remap_channel.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench_remap_channel
	$(SIGNOFF) run signoff/remap_engine.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench_remap_engine

# Constraints and taps of both levels before routing
# CI places only the partition, so the engine is judged on its netlist, with the channel's
# views from the partition's global placement. Those views replace the routed ones. The two levels run side by side.
ENGINE_EARLY ?= $(BUILD)/remap_engine/synth.v
early:
	$(MAKE) --no-print-directory -j2 --output-sync=target early-channel early-engine

early-channel: channel-scan-stitch
	$(SIGNOFF) run signoff/remap_channel.toml -j $(THREADS) --early $(BUILD)/remap_channel/scan_stitch.odb \
	  --out $(BUILD)/signoff/remap_channel.early

early-engine: engine-synth
	$(MAKE) --no-print-directory channel-views VIEW_STAGE=global_place
	$(SIGNOFF) run signoff/remap_engine.toml -j $(THREADS) --early $(ENGINE_EARLY) \
	  --out $(BUILD)/signoff/remap_engine.early

# Whole sign-off of both levels and the project's own checks
# Each level is built to GDS first. The partition's run starts once its GDS is written, beside the
# rest of the top's flow; the top's run follows it, since its levels check reads the partition's
# verdict. A failing step does not stop the rest, and the target fails at the end if any step
# failed. SIGNOFF_FLAGS adds flags to both runs, for example --record.
SIGNOFF_STATUS := $(BUILD)/signoff/status
SIGNOFF_FLAGS :=
.PHONY: signoff-status signoff-channel signoff-engine
signoff: signoff-engine
	-$(MAKE) --no-print-directory -k own-checks scan-shift four-state || touch $(SIGNOFF_STATUS)/own_checks
	@if ls $(SIGNOFF_STATUS)/* > /dev/null 2>&1; then echo "signoff: failed: $$(ls $(SIGNOFF_STATUS))"; exit 1; fi

signoff-status:
	@mkdir -p $(SIGNOFF_STATUS) && rm -f $(SIGNOFF_STATUS)/*

signoff-channel: channel-final | signoff-status
	-$(SIGNOFF) run signoff/remap_channel.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/remap_channel \
	  || touch $(SIGNOFF_STATUS)/remap_channel

signoff-engine: channel-views engine-final signoff-channel | signoff-status
	-$(SIGNOFF) run signoff/remap_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/remap_engine \
	  || touch $(SIGNOFF_STATUS)/remap_engine

# Hand-off views of both levels in build/views, each level checked once written
views: channel-handoff engine-handoff

# Floorplan and scan targets of the placed partition, and the bad cases that the check must fail
checks: channel-check check-cases

test:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*

# Four-state simulation after reset, and its own fault case, which must fail
four-state:
	FLOW_HOME=$(FLOW_HOME) scripts/four_state.sh

four-state-cases:
	! FLOW_HOME=$(FLOW_HOME) scripts/four_state.sh $(CURDIR)/tests/cases/four_state_unreset_skid_count.patch

# Order of the build: every step's inputs are made ahead of it, by a dry run of make from an
# empty build folder; and the spoiled flow files under tests/cases, on each of which the check must fail
make-order:
	python3 scripts/make_order.py

make-order-cases:
	@for case in tests/cases/make_order_*.sed; do python3 scripts/make_order.py --case $$case || exit 1; done
	@echo "make order cases: every fault caught"

# Bench runs on the fault cases under tests/cases, each of which must fail (exit 1)
bench-cases:
	@for case in tests/cases/bench_*.patch; do \
	  status=0; scripts/bench_case.sh $$case || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "bench case $$case: not caught (exit $$status)"; exit 1; fi; \
	done; echo "bench cases: every fault caught"
