# Scan shift simulation

.PHONY: scan-shift scan-shift-channel scan-shift-engine scan-shift-cases

# Stitched netlists and chain reports
# The flow writes them with the routed database.
SCAN_CHANNEL_NETLIST ?= $(BUILD)/remap_channel/final.v
SCAN_ENGINE_NETLIST ?= $(BUILD)/remap_engine/final.v
SCAN_CHANNEL_REPORT ?= $(BUILD)/remap_channel/reports/scan_chains.rpt
SCAN_ENGINE_REPORT ?= $(BUILD)/remap_engine/reports/scan_chains.rpt
SCAN_SHIFT := THREADS=$(THREADS) PYTHON=$(PYTHON_EXE) FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh

# Both levels, one after the other, the engine also when the partition fails
scan-shift:
	status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-channel || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-engine || status=1; \
	exit $$status

scan-shift-channel:
	$(SCAN_SHIFT) remap_channel --netlist $(SCAN_CHANNEL_NETLIST) --report $(SCAN_CHANNEL_REPORT) \
	  --work $(BUILD)/scan_shift/remap_channel

scan-shift-engine:
	$(SCAN_SHIFT) remap_engine --netlist $(SCAN_ENGINE_NETLIST) --report $(SCAN_ENGINE_REPORT) \
	  --channel-netlist $(SCAN_CHANNEL_NETLIST) --channel-report $(SCAN_CHANNEL_REPORT) --work $(BUILD)/scan_shift/remap_engine

# The shift check must fail on each bad case
SCAN_CASES := $(BUILD)/scan_shift/cases
scan-shift-cases:
	@mkdir -p $(SCAN_CASES)
	@echo "Case: partition chain report missing"
	! $(SCAN_SHIFT) remap_channel --netlist $(SCAN_CHANNEL_NETLIST) --report $(SCAN_CASES)/missing.rpt \
	  --work $(SCAN_CASES)/missing_report > $(SCAN_CASES)/missing_report.log 2>&1
	grep "missing file" $(SCAN_CASES)/missing_report.log
	@echo "Case: partition scan input moved to another net"
	$(PYTHON_EXE) tests/cases/scan_si_moved.py $(SCAN_CHANNEL_NETLIST) $(SCAN_CASES)/si_moved.v remap_channel
	! $(SCAN_SHIFT) remap_channel --netlist $(SCAN_CASES)/si_moved.v --report $(SCAN_CHANNEL_REPORT) \
	  --work $(SCAN_CASES)/si_moved
	grep -q "^SCAN SHIFT FAIL" $(SCAN_CASES)/si_moved/result.txt
	@echo "Case: engine chain head fed from the wrong port"
	$(PYTHON_EXE) tests/cases/scan_head_si_moved.py $(SCAN_ENGINE_NETLIST) $(SCAN_ENGINE_REPORT) $(SCAN_CASES)/head_si_moved.v
	! $(SCAN_SHIFT) remap_engine --netlist $(SCAN_CASES)/head_si_moved.v --report $(SCAN_ENGINE_REPORT) \
	  --channel-netlist $(SCAN_CHANNEL_NETLIST) --channel-report $(SCAN_CHANNEL_REPORT) --work $(SCAN_CASES)/head_si_moved
	grep -q "^SCAN SHIFT FAIL" $(SCAN_CASES)/head_si_moved/result.txt
	@echo "Case: engine chain heads swapped in the report"
	$(PYTHON_EXE) tests/cases/scan_heads_swapped.py $(SCAN_ENGINE_REPORT) $(SCAN_CASES)/heads_swapped.rpt
	! $(SCAN_SHIFT) remap_engine --netlist $(SCAN_ENGINE_NETLIST) --report $(SCAN_CASES)/heads_swapped.rpt \
	  --channel-netlist $(SCAN_CHANNEL_NETLIST) --channel-report $(SCAN_CHANNEL_REPORT) --work $(SCAN_CASES)/heads_swapped
	grep -q "^SCAN SHIFT FAIL" $(SCAN_CASES)/heads_swapped/result.txt
	@echo "Every bad case failed, as it must"
