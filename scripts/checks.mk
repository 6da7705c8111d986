# Own sign-off checks

CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CHECK_BUILD := $(abspath $(BUILD))/checks
SIGNOFF_OUT := $(BUILD)/signoff
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
STA ?= sta
OPENROAD_CHECK := openroad -exit -no_init -no_splash -threads $(THREADS)

# Inputs, from each level's whole sign-off run
# Override them to check other files, for example the placed databases with parasitics from
# 'make placed-parasitics'. A parasitics name holds % where WC or BC goes.
CHANNEL_NETLIST ?= $(SIGNOFF_OUT)/remap_channel/layout/final.v
ENGINE_NETLIST ?= $(SIGNOFF_OUT)/remap_engine/layout/final.v
CHANNEL_SPEF ?= $(SIGNOFF_OUT)/remap_channel/parasitics/%.spef
ENGINE_SPEF ?= $(SIGNOFF_OUT)/remap_engine/parasitics/%.spef
CHANNEL_ODB ?= $(SIGNOFF_OUT)/remap_channel/layout/final.odb
ENGINE_ODB ?= $(SIGNOFF_OUT)/remap_engine/layout/final.odb
CHANNEL_REPORT ?= $(SIGNOFF_OUT)/remap_channel/report.json
ENGINE_REPORT ?= $(SIGNOFF_OUT)/remap_engine/report.json
# The top's own sign-off constraints, by mode (@) and process corner (%), name its port reference register
ENGINE_REFERENCE_SDC ?= $(SIGNOFF_OUT)/remap_engine/timing/@/%/effective.sdc

# Clocks are propagated through the built tree. Placed databases have none, so their flat timing
# is run with ideal clocks (CHECK_CLOCK_TREE=0), as the flow's own placement reports are.
CHECK_CLOCK_TREE ?= 1

# Limits
CLOCK_CORE_INSERTION_PS := 595
CLOCK_DIVIDED_INSERTION_PS := 714
CLOCK_SKEW_PS := 100
CLOCK_CROSSING_SKEW_PS := 80
FORWARD_SKEW_PS := 100
FORWARD_SHIFT_SKEW_PS := 200
SLVT_LIMIT_PCT := 35
IR_LIMIT_PCT := 3.0

.PHONY: own-checks own-check-cases flat-timing clock-report forwarded-clocks slvt-share outline ir-total \
  placed-parasitics

FLAT_INPUTS = FLOW_HOME=$(FLOW_HOME) CHANNEL_NETLIST=$(abspath $(CHANNEL_NETLIST)) ENGINE_NETLIST=$(abspath $(ENGINE_NETLIST)) \
  CHANNEL_SPEF=$(abspath $(CHANNEL_SPEF)) ENGINE_SPEF=$(abspath $(ENGINE_SPEF)) CHECK_CLOCK_TREE=$(CHECK_CLOCK_TREE) \
  ENGINE_REFERENCE_SDC=$(abspath $(ENGINE_REFERENCE_SDC))
FLAT_ENV = cd $(CHECK_ROOT) && $(FLAT_INPUTS)
CLOCK_LIMITS = CLOCK_CORE_INSERTION_PS=$(CLOCK_CORE_INSERTION_PS) CLOCK_DIVIDED_INSERTION_PS=$(CLOCK_DIVIDED_INSERTION_PS) \
  CLOCK_SKEW_PS=$(CLOCK_SKEW_PS) CLOCK_CROSSING_SKEW_PS=$(CLOCK_CROSSING_SKEW_PS)
FLAT_TIMING = $(STA) -no_init -exit scripts/flat_timing.tcl
CLOCK_REPORT = $(STA) -no_init -exit scripts/clock_report.tcl
FORWARD_LIMITS = FORWARD_SKEW_PS=$(FORWARD_SKEW_PS) FORWARD_SHIFT_SKEW_PS=$(FORWARD_SHIFT_SKEW_PS)
FORWARD_CLOCKS = $(STA) -no_init -exit scripts/forwarded_clocks.tcl
OUTLINE = $(OPENROAD_CHECK) scripts/outline.tcl
IR_TOTAL = cd $(CHECK_ROOT) && $(PYTHON_EXE) scripts/ir_total.py --limit $(IR_LIMIT_PCT)
FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,WC BC,flat-timing-$(mode)-$(corner)))
CLOCK_RUNS := $(foreach mode,func shift,$(foreach corner,WC BC,clock-report-$(mode)-$(corner)))
FORWARD_RUNS := $(foreach level,channel engine,$(foreach mode,func shift,$(foreach corner,WC BC,\
  forwarded-clocks-$(level)-$(mode)-$(corner))))

own-checks:
	$(CHECK_MAKE) -k flat-timing clock-report forwarded-clocks slvt-share outline ir-total

# Flat timing of both levels, a session for each mode and corner
# A session holds one corner, because with several a divided clock's latency mixes them. Each
# session also writes the table of the media ports against the forwarded clocks.
flat-timing:
	@rm -f $(CHECK_BUILD)/flat_timing/*.summary
	@$(CHECK_MAKE) -k -j$(THREADS) --output-sync=target $(FLAT_RUNS); status=$$?; \
	  echo "Flat timing of remap_engine with its four partitions:"; \
	  cat $(CHECK_BUILD)/flat_timing/*.summary 2>/dev/null; exit $$status

$(FLAT_RUNS): flat-timing-%:
	@mkdir -p $(CHECK_BUILD)/flat_timing
	@rm -f $(CHECK_BUILD)/flat_timing/$(subst -,_,$*).media.rpt
	$(FLAT_ENV) CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
	  CHECK_REPORTS=$(CHECK_BUILD)/flat_timing $(FLAT_TIMING) > $(CHECK_BUILD)/flat_timing_$*.log 2>&1; status=$$?; \
	  cat $(CHECK_BUILD)/flat_timing/$(subst -,_,$*).media.rpt 2>/dev/null; \
	  grep -E "^(pass|FAIL|flat_timing)" $(CHECK_BUILD)/flat_timing_$*.log; \
	  grep -q "^flat_timing:" $(CHECK_BUILD)/flat_timing_$*.log || tail -n 30 $(CHECK_BUILD)/flat_timing_$*.log; \
	  exit $$status

# Clock insertion and skew, flat, in both modes at both corners
clock-report:
	@$(CHECK_MAKE) -k -j$(THREADS) --output-sync=target $(CLOCK_RUNS); status=$$?; \
	  cat $(CHECK_BUILD)/clocks/clock_report_*.txt 2>/dev/null; exit $$status

$(CLOCK_RUNS): clock-report-%:
	@mkdir -p $(CHECK_BUILD)/clocks
	@rm -f $(CHECK_BUILD)/clocks/clock_report_$(subst -,_,$*).txt
	$(FLAT_ENV) $(CLOCK_LIMITS) CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
	  CHECK_REPORTS=$(CHECK_BUILD)/clocks $(CLOCK_REPORT) > $(CHECK_BUILD)/clock_report_$*.log 2>&1 \
	  || { tail -n 30 $(CHECK_BUILD)/clock_report_$*.log; exit 1; }

# Forwarded clock alignment at the partition's pins and the top's ports, in both modes at both corners
# The partition is timed alone and the top flat, a session for each level, mode and corner.
FORWARD_DIR := $(CHECK_BUILD)/forwarded_clocks
forwarded-clocks:
	@rm -f $(FORWARD_DIR)/*.rows
	@$(CHECK_MAKE) -k -j$(THREADS) --output-sync=target $(FORWARD_RUNS); status=$$?; \
	  echo "Late rising arrival of the forwarded clocks at the ports:"; \
	  printf "%-13s %-5s %-6s %-13s %8s %8s %8s %6s  %s\n" level mode corner channel "dfi ps" "ca ps" "diff ps" \
	    limit verdict; \
	  cat $(FORWARD_DIR)/*.rows 2>/dev/null; exit $$status

$(FORWARD_RUNS): forwarded-clocks-%:
	@mkdir -p $(FORWARD_DIR)
	@rm -f $(FORWARD_DIR)/remap_$(subst -,_,$*).rows
	$(FLAT_ENV) $(FORWARD_LIMITS) CHECK_LEVEL=remap_$(word 1,$(subst -, ,$*)) CHECK_MODE=$(word 2,$(subst -, ,$*)) \
	  CHECK_CORNER=$(word 3,$(subst -, ,$*)) CHECK_REPORTS=$(FORWARD_DIR) $(FORWARD_CLOCKS) \
	  > $(CHECK_BUILD)/forwarded_clocks_$*.log 2>&1; status=$$?; \
	  grep -E "^(pass|FAIL|forwarded_clocks)" $(CHECK_BUILD)/forwarded_clocks_$*.log; \
	  grep -q "^forwarded_clocks:" $(CHECK_BUILD)/forwarded_clocks_$*.log || tail -n 30 $(CHECK_BUILD)/forwarded_clocks_$*.log; \
	  exit $$status

# SLVT share of each level's standard cells
CELL_LEFS := $(foreach flavor,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CELL_SHARE = cd $(CHECK_ROOT) && $(PYTHON_EXE) scripts/cell_share.py --lef $(CELL_LEFS) \
  --macros fakeram_256x64 fakeram7_64x256 remap_channel --limit $(SLVT_LIMIT_PCT)
slvt-share:
	$(CELL_SHARE) --netlist $(CHANNEL_NETLIST) --top remap_channel
	$(CELL_SHARE) --netlist $(ENGINE_NETLIST) --top remap_engine

# Utilization, outline and partition channels of each level
outline:
	cd $(CHECK_ROOT) && CHECK_LEVEL=remap_channel CHECK_ODB=$(CHANNEL_ODB) $(OUTLINE)
	cd $(CHECK_ROOT) && CHECK_LEVEL=remap_engine CHECK_ODB=$(ENGINE_ODB) CHECK_BUILD_DIR=$(BUILD)/remap_engine $(OUTLINE)

# IR drop of both levels added up
ir-total:
	$(IR_TOTAL) $(CHANNEL_REPORT) $(ENGINE_REPORT)

# Parasitics estimated from the placed databases, for the flat checks before routing
PLACED_CHANNEL_ODB ?= $(abspath $(BUILD))/remap_channel/detail_place.odb
PLACED_ENGINE_ODB ?= $(abspath $(BUILD))/remap_engine/detail_place.odb
placed-parasitics:
	cd $(CHECK_ROOT) && CHECK_ODB=$(PLACED_CHANNEL_ODB) CHECK_SPEF_PREFIX=$(CHECK_BUILD)/placed/remap_channel \
	  $(OPENROAD_CHECK) scripts/placed_parasitics.tcl
	cd $(CHECK_ROOT) && CHECK_ODB=$(PLACED_ENGINE_ODB) CHECK_SPEF_PREFIX=$(CHECK_BUILD)/placed/remap_engine \
	  $(OPENROAD_CHECK) scripts/placed_parasitics.tcl

# Bad inputs of tests/cases/, each of which its check must reject for the stated reason
CASES := $(CHECK_BUILD)/cases

# Run a case: its title, its command, its log's name and the message that the log must hold
define expect_failure
	@echo "Case: $(strip $(1))"
	! ( $(strip $(2)) ) > $(CASES)/$(strip $(3)).log 2>&1
	@grep -q -- "$(strip $(4))" $(CASES)/$(strip $(3)).log \
	  || { echo "It failed without '$(strip $(4))'"; tail -n 20 $(CASES)/$(strip $(3)).log; exit 1; }
	@echo "  rejected: $$(grep -m1 -- "$(strip $(4))" $(CASES)/$(strip $(3)).log)"
endef

own-check-cases:
	@mkdir -p $(CASES)
	$(call expect_failure, channel parasitics of its clock net alone, \
	  $(FLAT_ENV) CHANNEL_SPEF=tests/cases/flat_channel_clock_only.spef CHECK_MODE=func CHECK_CORNER=WC \
	  CHECK_REPORTS=$(CASES)/flat_clock_only $(FLAT_TIMING), \
	  flat_clock_only, drivers lack parasitics)
	$(call expect_failure, a table SRAM of u_channel1 eight times slower, \
	  $(FLAT_ENV) CHECK_CASE=tests/cases/flat_table_read_slow.tcl CHECK_MODE=func CHECK_CORNER=WC \
	  CHECK_REPORTS=$(CASES)/flat_table_read_slow $(FLAT_TIMING), \
	  flat_table_read_slow, FAIL setup)
	$(call expect_failure, the top's m2_cmd wires 2 ns long, \
	  $(FLAT_ENV) CHECK_CASE=tests/cases/media_cmd_wires_slow.tcl CHECK_MODE=func CHECK_CORNER=WC \
	  CHECK_REPORTS=$(CASES)/media_cmd_wires_slow $(FLAT_TIMING), \
	  media_cmd_wires_slow, FAIL media setup m2_cmd)
	$(call expect_failure, the m1_wdata ports made false paths, \
	  $(FLAT_ENV) CHECK_CASE=tests/cases/media_wdata_false_path.tcl CHECK_MODE=func CHECK_CORNER=WC \
	  CHECK_REPORTS=$(CASES)/media_wdata_false_path $(FLAT_TIMING), \
	  media_wdata_false_path, FAIL media setup m1_wdata.*: no timed path)
	sed -f $(CHECK_ROOT)/tests/cases/flat_reference_removed.sed \
	  $(subst @,func,$(subst %,SS,$(ENGINE_REFERENCE_SDC))) > $(CASES)/flat_reference_removed.sdc
	$(call expect_failure, the top's sign-off constraints without a reference register, \
	  $(FLAT_ENV) ENGINE_REFERENCE_SDC=$(CASES)/flat_reference_removed.sdc CHECK_MODE=func CHECK_CORNER=WC \
	  CHECK_REPORTS=$(CASES)/flat_reference_removed $(FLAT_TIMING), \
	  flat_reference_removed, no input delay with a reference pin)
	rm -rf $(CASES)/media_wdata_delay_700 && mkdir -p $(CASES)/media_wdata_delay_700/constraints
	cp $(CHECK_ROOT)/constraints/remap_engine.*.sdc $(CASES)/media_wdata_delay_700/constraints
	sed -f $(CHECK_ROOT)/tests/cases/media_wdata_delay_700.sed $(CHECK_ROOT)/constraints/remap_engine.shared.sdc \
	  > $(CASES)/media_wdata_delay_700/constraints/remap_engine.shared.sdc
	ln -s $(CHECK_ROOT)/scripts $(CASES)/media_wdata_delay_700/scripts
	$(call expect_failure, the top's constraints with 700 ps on the media data outputs, \
	  cd $(CASES)/media_wdata_delay_700 && $(FLAT_INPUTS) CHECK_MODE=func CHECK_CORNER=WC \
	  CHECK_REPORTS=$(CASES)/media_wdata_delay_700/reports $(FLAT_TIMING), \
	  media_wdata_delay_700, FAIL media delay m0_wdata.*: 129 of 129 ports are not held to 750 ps)
	$(call expect_failure, the clk_dfi mux of u_channel2 twenty times slower, \
	  $(FLAT_ENV) $(CLOCK_LIMITS) CHECK_CASE=tests/cases/clock_dfi_mux_slow.tcl CHECK_MODE=func CHECK_CORNER=WC \
	  CHECK_REPORTS=$(CASES)/clock_dfi_mux_slow $(CLOCK_REPORT), \
	  clock_dfi_mux_slow, FAIL skew clk_dfi)
	$(call expect_failure, the divider registers of u_channel3 clocked 1 ns late in shift, \
	  $(FLAT_ENV) $(CLOCK_LIMITS) CHECK_CASE=tests/cases/clock_divider_late.tcl CHECK_MODE=shift CHECK_CORNER=WC \
	  CHECK_REPORTS=$(CASES)/clock_divider_late $(CLOCK_REPORT), \
	  clock_divider_late, FAIL skew scan_clk: .* to u_channel3/u_clocks.u_divider)
	$(call expect_failure, the clk_ca forwarding gate of the partition 300 ps late, \
	  $(FLAT_ENV) $(FORWARD_LIMITS) CHECK_CASE=tests/cases/forwarded_ca_clock_slow.tcl CHECK_LEVEL=remap_channel \
	  CHECK_MODE=func CHECK_CORNER=WC CHECK_REPORTS=$(CASES)/forwarded_ca_clock_slow_channel $(FORWARD_CLOCKS), \
	  forwarded_ca_clock_slow_channel, FAIL forwarded remap_channel: rising edges)
	$(call expect_failure, the clk_ca forwarding gate of u_channel1 300 ps late in shift, \
	  $(FLAT_ENV) $(FORWARD_LIMITS) CHECK_CASE=tests/cases/forwarded_ca_clock_slow.tcl CHECK_LEVEL=remap_engine \
	  CHECK_MODE=shift CHECK_CORNER=BC CHECK_REPORTS=$(CASES)/forwarded_ca_clock_slow_engine $(FORWARD_CLOCKS), \
	  forwarded_ca_clock_slow_engine, FAIL forwarded u_channel1: rising edges)
	cd $(CHECK_ROOT) && sed -f tests/cases/channel_divider_renamed.sed $(CHANNEL_NETLIST) \
	  > $(CASES)/channel_divider_renamed.v
	cd $(CHECK_ROOT) && sed -f tests/cases/channel_divider_renamed.sed $(subst %,SS,$(CHANNEL_SPEF)) \
	  > $(CASES)/channel_divider_renamed.SS.spef
	$(call expect_failure, the channel with its divider registers renamed, \
	  $(FLAT_ENV) $(CLOCK_LIMITS) CHANNEL_NETLIST=$(CASES)/channel_divider_renamed.v \
	  CHANNEL_SPEF=$(CASES)/channel_divider_renamed.%.spef CHECK_MODE=func CHECK_CORNER=WC \
	  CHECK_REPORTS=$(CASES)/channel_divider_renamed $(CLOCK_REPORT), \
	  channel_divider_renamed, no divider register found in u_channel0)
	cd $(CHECK_ROOT) && sed -f tests/cases/channel_rvt_to_slvt.sed $(CHANNEL_NETLIST) > $(CASES)/channel_rvt_to_slvt.v
	$(call expect_failure, the channel with its RVT cells swapped to SLVT, \
	  $(CELL_SHARE) --netlist $(CASES)/channel_rvt_to_slvt.v --top remap_channel, \
	  channel_rvt_to_slvt, cell_share: FAIL)
	$(call expect_failure, the channel planned on a narrower die, \
	  cd $(CHECK_ROOT) && CHECK_LEVEL=remap_channel CHECK_ODB=$(CHANNEL_ODB) \
	  CHECK_SETTINGS=tests/cases/channel_narrow_die.settings.tcl $(OUTLINE), \
	  channel_narrow_die, FAIL outline: die width)
	cd $(CHECK_ROOT) && CHECK_SOURCE_ODB=$(ENGINE_ODB) CHECK_ODB=$(CASES)/engine_partition_moved.odb \
	  $(OPENROAD_CHECK) tests/cases/engine_partition_moved.tcl
	$(call expect_failure, the engine with u_channel3 moved 4 um east, \
	  cd $(CHECK_ROOT) && CHECK_LEVEL=remap_engine CHECK_ODB=$(CASES)/engine_partition_moved.odb \
	  CHECK_BUILD_DIR=$(BUILD)/remap_engine $(OUTLINE), \
	  engine_partition_moved, FAIL partitions: channel of)
	$(call expect_failure, a channel report without its IR figure, \
	  $(IR_TOTAL) tests/cases/ir_channel_no_figure.json tests/cases/ir_engine.json, \
	  ir_no_figure, gives no ir_drop_pct)
	$(call expect_failure, levels whose drops add up to 3.1%, \
	  $(IR_TOTAL) tests/cases/ir_channel.json tests/cases/ir_engine.json, \
	  ir_over_budget, ir_total: FAIL)
	@echo "Every bad case was rejected, as it must be"
