# Implementation flow

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD ?= build
FLOW_BUILD = $(abspath $(BUILD))
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
RTL_FILE_LIST ?= $(PROJECT_ROOT)/rtl/files.f
THREADS := 4
ROUTE_THREADS := 8

include $(PROJECT_ROOT)/flow/dont_use.mk

# A stage that fails leaves no output behind
.DELETE_ON_ERROR:

STAGE_SCRIPTS := $(PROJECT_ROOT)/flow/scripts/common.tcl $(PROJECT_ROOT)/flow/scripts/geometry.tcl
TIMING_SCRIPTS := $(PROJECT_ROOT)/flow/scripts/corner.tcl $(PROJECT_ROOT)/flow/scripts/hold.tcl \
	$(PROJECT_ROOT)/flow/scripts/cts_repair.tcl $(PROJECT_ROOT)/flow/scripts/clock_balance.tcl

.PHONY: channel-synth channel-floorplan channel-scan channel-pdn channel-global-place channel-scan-stitch channel-place \
	channel-views channel-check engine-synth engine-floorplan engine-scan engine-pdn \
	engine-global-place engine-scan-stitch engine-place engine-check channel-cts channel-global-route channel-route channel-eco channel-final \
	engine-cts engine-global-route engine-route engine-eco engine-final channel-handoff engine-handoff check-cases channel-picture engine-picture flow-clean FORCE

define orfs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	  WORK_HOME=$(FLOW_BUILD)/$(1)/orfs RTL_FILE_LIST=$(RTL_FILE_LIST) "DONT_USE_CELLS=$(DONT_USE_CELLS)" $(2)
endef

# Each stage runs with address-space randomization off (setarch -R), so that an order that a tool
# keys on heap addresses repeats between runs at the same thread count.
define run_stage
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	cd $(PROJECT_ROOT) && PROJECT_ROOT=$(PROJECT_ROOT) LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(FLOW_BUILD)/$(1) \
	  ORFS_VARS=$(FLOW_BUILD)/$(1)/orfs/objects/asap7/$(1)/base/vars.tcl NETLIST=$(FLOW_BUILD)/$(1)/synth.v $(4) \
	  setarch x86_64 -R openroad -exit -no_init -no_splash -threads $(or $(5),$(THREADS)) -log $(FLOW_BUILD)/$(1)/logs/$(2)$(3).log \
	  $(PROJECT_ROOT)/flow/scripts/$(2).tcl
endef

STAMP := $(PROJECT_ROOT)/flow/stamp.sh
FLOW_FILES := $(PROJECT_ROOT)/flow/dont_use.mk $(PROJECT_ROOT)/flow/stamp.sh

# Levels whose ECO round ends with the shift hold of the gated registers' scan inputs
# (flow/scripts/scan_hold.tcl), which the round's own shift steps do not time
SCAN_HOLD_LEVELS := remap_engine

# Fast-corner hold repair after global route
# It routes the whole level globally again in a session of its own and times the routed wires.
ROUTE_HOLD_LEVELS := remap_channel remap_engine

# Levels with an ECO round on the routed database
# The round repairs setup and hold in func, then hold in shift where func setup allows, and routes
# in detail only the nets that its repairs changed, each attempt in a session of its own, because
# an attempt that stops on a pin without access cannot be resumed. At the
# partition it takes about half an hour, and its first attempt stops on two flop pins.
ECO_LEVELS ?= remap_channel remap_engine

# Stages that run after global placement or stitching at one level only
remap_engine_PLACE_EXTRA := block_pins
remap_engine_STITCH_EXTRA := scan_heads

# Stage rules of one level
define level_rules
$(FLOW_BUILD)/$(1)/rtl.stamp: FORCE
	@mkdir -p $(FLOW_BUILD)/$(1)
	$(PROJECT_ROOT)/flow/rtl_files.sh $(RTL_FILE_LIST) $(1) > $(FLOW_BUILD)/$(1)/rtl_files.txt
	$(STAMP) $$@ $$$$(cat $(FLOW_BUILD)/$(1)/rtl_files.txt) $(RTL_FILE_LIST) $(FLOW_FILES) \
	  $(PROJECT_ROOT)/flow/$(1)/config.mk $(PROJECT_ROOT)/flow/rtl_files.sh $(PROJECT_ROOT)/constraints/$(1).sdc

$(FLOW_BUILD)/$(1)/synth.v: $(FLOW_BUILD)/$(1)/rtl.stamp
	rm -rf $(FLOW_BUILD)/$(1)/orfs
	$$(call orfs,$(1),vars)
	$$(call orfs,$(1),do-yosys-canonicalize)
	$$(call orfs,$(1),do-yosys)
	cp $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	cp $(FLOW_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(FLOW_BUILD)/$(1)/synth_stat.txt

# The flow reads its own constraints only. The mode files are sign-off's, and the view file
# is read by the views stage alone.
$(FLOW_BUILD)/$(1)/%.stamp: FORCE
	$(STAMP) $$@ $(FLOW_FILES) $(STAGE_SCRIPTS) $(PROJECT_ROOT)/flow/scripts/$$*.tcl \
	  $$(if $$(filter cts global_route eco,$$*),$(TIMING_SCRIPTS)) \
	  $$(if $$(filter eco,$$*),$(PROJECT_ROOT)/flow/scripts/extract.tcl $(PROJECT_ROOT)/flow/scripts/eco_route.tcl) \
	  $$(if $$(filter eco,$$*),$$(if $$(filter $(1),$(SCAN_HOLD_LEVELS)),$(PROJECT_ROOT)/flow/scripts/scan_hold.tcl)) \
	  $$(if $$(filter global_place,$$*),$$(foreach extra,$$($(1)_PLACE_EXTRA),$(PROJECT_ROOT)/flow/scripts/$$(extra).tcl)) \
	  $$(if $$(filter scan_stitch,$$*),$$(foreach extra,$$($(1)_STITCH_EXTRA),$(PROJECT_ROOT)/flow/scripts/$$(extra).tcl)) \
	  $$(if $$(filter views,$$*),$(PROJECT_ROOT)/constraints/$(1).view.sdc) \
	  $(wildcard $(PROJECT_ROOT)/flow/$(1)/*.tcl) $(PROJECT_ROOT)/constraints/$(1).sdc $(PROJECT_ROOT)/constraints/$(1).shared.sdc

$(FLOW_BUILD)/$(1)/floorplan.odb: $(FLOW_BUILD)/$(1)/synth.v $(FLOW_BUILD)/$(1)/floorplan.stamp
	$$(call run_stage,$(1),floorplan)
$(FLOW_BUILD)/$(1)/scan.odb: $(FLOW_BUILD)/$(1)/floorplan.odb $(FLOW_BUILD)/$(1)/scan.stamp
	$$(call run_stage,$(1),scan)
$(FLOW_BUILD)/$(1)/pdn.odb: $(FLOW_BUILD)/$(1)/scan.odb $(FLOW_BUILD)/$(1)/pdn.stamp
	$$(call run_stage,$(1),pdn)
$(FLOW_BUILD)/$(1)/global_place.odb: $(FLOW_BUILD)/$(1)/pdn.odb $(FLOW_BUILD)/$(1)/global_place.stamp
	$$(call run_stage,$(1),global_place)
	$$(if $$($(1)_PLACE_EXTRA),$$(call run_stage,$(1),$$($(1)_PLACE_EXTRA)))
$(FLOW_BUILD)/$(1)/scan_stitch.odb: $(FLOW_BUILD)/$(1)/global_place.odb $(FLOW_BUILD)/$(1)/scan_stitch.stamp
	$$(call run_stage,$(1),scan_stitch)
	$$(if $$($(1)_STITCH_EXTRA),$$(call run_stage,$(1),$$($(1)_STITCH_EXTRA)))
$(FLOW_BUILD)/$(1)/detail_place.odb: $(FLOW_BUILD)/$(1)/scan_stitch.odb $(FLOW_BUILD)/$(1)/detail_place.stamp
	$$(call run_stage,$(1),detail_place)
$(FLOW_BUILD)/$(1)/cts.odb: $(FLOW_BUILD)/$(1)/detail_place.odb $(FLOW_BUILD)/$(1)/cts.stamp
	$$(call run_stage,$(1),cts)
	$$(call run_stage,$(1),cts_repair)
	$$(call run_stage,$(1),hold,_cts,HOLD_STAGE=cts)
$(FLOW_BUILD)/$(1)/global_route.odb: $(FLOW_BUILD)/$(1)/cts.odb $(FLOW_BUILD)/$(1)/global_route.stamp
	$$(call run_stage,$(1),global_route)
	$$(if $$(filter $(1),$(ROUTE_HOLD_LEVELS)),$$(call run_stage,$(1),hold,_global_route,HOLD_STAGE=global_route),cp $(FLOW_BUILD)/$(1)/global_route_slow.odb $$@)
$(FLOW_BUILD)/$(1)/detail_route.odb: $(FLOW_BUILD)/$(1)/global_route.odb $(FLOW_BUILD)/$(1)/detail_route.stamp
	$$(call run_stage,$(1),detail_route,,,$(ROUTE_THREADS))
$(FLOW_BUILD)/$(1)/eco.odb: $(FLOW_BUILD)/$(1)/detail_route.odb $(FLOW_BUILD)/$(1)/eco.stamp
	$$(if $$(filter $(1),$(ECO_LEVELS)),$$(call run_stage,$(1),eco,_setup,ECO_STEP=setup))
	$$(if $$(filter $(1),$(ECO_LEVELS)),$$(call run_stage,$(1),eco,_hold,ECO_STEP=hold))
	$$(if $$(filter $(1),$(ECO_LEVELS)),$$(call run_stage,$(1),eco,_slack,ECO_STEP=slack))
	$$(if $$(filter $(1),$(ECO_LEVELS)),$$(call run_stage,$(1),eco,_shift,ECO_STEP=shift))
	$$(if $$(filter $(1),$(ECO_LEVELS)),$$(call run_stage,$(1),eco,_route,ECO_STEP=route,$(ROUTE_THREADS)),cp $$< $$@)
	$$(if $$(filter $(1),$(ECO_LEVELS)),$$(call run_stage,$(1),eco,_touch,ECO_STEP=touch))
	$$(if $$(filter $(1),$(ECO_LEVELS)),$$(call run_stage,$(1),eco,_touch_shift,ECO_STEP=touch_shift))
	$$(if $$(filter $(1),$(ECO_LEVELS)),$$(call run_stage,$(1),eco,_touch_route,ECO_STEP=touch_route,$(ROUTE_THREADS)))
	$$(if $$(filter $(1),$(ECO_LEVELS)),$$(call run_stage,$(1),eco,_late,ECO_STEP=late,$(ROUTE_THREADS)))
	$$(if $$(filter $(1),$(SCAN_HOLD_LEVELS)),$$(call run_stage,$(1),scan_hold,,,$(ROUTE_THREADS)))
$(FLOW_BUILD)/$(1)/final.odb: $(FLOW_BUILD)/$(1)/eco.odb $(FLOW_BUILD)/$(1)/final.stamp
	$$(call run_stage,$(1),final)
$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/final.odb $(PROJECT_ROOT)/flow/scripts/gds.sh
	$(PROJECT_ROOT)/flow/scripts/gds.sh $(1) $(FLOW_BUILD)/$(1)
endef

$(eval $(call level_rules,remap_channel))
$(eval $(call level_rules,remap_engine))

# Channel views for the engine
# The engine places against views of the placed channel, and builds its clock tree and routes
# against views of the channel with its tree, so that both levels route side by side. Sign-off
# and the hand-off read the views of the routed and extracted channel. CI's early check of the
# engine takes that last set from global placement, which CI reaches. A change of VIEW_STAGE
# rewrites them.
VIEW_STAGE ?= final
CHANNEL_DIR := $(FLOW_BUILD)/remap_channel
CHANNEL_VIEWS := $(CHANNEL_DIR)/remap_channel.lef $(CHANNEL_DIR)/remap_channel_WC.lib \
	$(CHANNEL_DIR)/remap_channel_TC.lib $(CHANNEL_DIR)/remap_channel_BC.lib
PLACE_VIEWS := $(CHANNEL_DIR)/place/remap_channel.lef $(CHANNEL_DIR)/place/remap_channel_WC.lib \
	$(CHANNEL_DIR)/place/remap_channel_TC.lib $(CHANNEL_DIR)/place/remap_channel_BC.lib
TREE_VIEWS := $(CHANNEL_DIR)/tree/remap_channel.lef $(CHANNEL_DIR)/tree/remap_channel_WC.lib \
	$(CHANNEL_DIR)/tree/remap_channel_TC.lib $(CHANNEL_DIR)/tree/remap_channel_BC.lib

$(CHANNEL_DIR)/view_stage.txt: FORCE
	@mkdir -p $(@D)
	@echo $(VIEW_STAGE) | cmp -s - $@ || echo $(VIEW_STAGE) > $@

define channel_views
	$(call run_stage,remap_channel,views,_$(2)_WC,VIEW_CORNER=WC VIEW_STAGE=$(1) VIEW_DIR=$(3))
	$(call run_stage,remap_channel,views,_$(2)_TC,VIEW_CORNER=TC VIEW_STAGE=$(1) VIEW_DIR=$(3))
	$(call run_stage,remap_channel,views,_$(2)_BC,VIEW_CORNER=BC VIEW_STAGE=$(1) VIEW_DIR=$(3))
endef

$(CHANNEL_VIEWS) &: $(CHANNEL_DIR)/$(VIEW_STAGE).odb $(CHANNEL_DIR)/views.stamp $(CHANNEL_DIR)/view_stage.txt
	$(call channel_views,$(VIEW_STAGE),$(VIEW_STAGE),$(CHANNEL_DIR))

$(PLACE_VIEWS) &: $(CHANNEL_DIR)/detail_place.odb $(CHANNEL_DIR)/views.stamp
	$(call channel_views,detail_place,place,$(CHANNEL_DIR)/place)

$(TREE_VIEWS) &: $(CHANNEL_DIR)/cts.odb $(CHANNEL_DIR)/views.stamp
	$(call channel_views,cts,tree,$(CHANNEL_DIR)/tree)

$(FLOW_BUILD)/remap_engine/floorplan.odb: $(PLACE_VIEWS)
$(FLOW_BUILD)/remap_engine/cts.odb: $(TREE_VIEWS)
$(FLOW_BUILD)/remap_engine/eco.odb: $(CHANNEL_VIEWS)

# The top's GDS stream merges the partition's GDS and reads its abstract
$(FLOW_BUILD)/remap_engine/final.gds: $(FLOW_BUILD)/remap_channel/final.gds $(CHANNEL_DIR)/remap_channel.lef

# Targets
channel-synth: $(FLOW_BUILD)/remap_channel/synth.v
channel-floorplan: $(FLOW_BUILD)/remap_channel/floorplan.odb
channel-scan: $(FLOW_BUILD)/remap_channel/scan.odb
channel-pdn: $(FLOW_BUILD)/remap_channel/pdn.odb
channel-global-place: $(FLOW_BUILD)/remap_channel/global_place.odb
channel-scan-stitch: $(FLOW_BUILD)/remap_channel/scan_stitch.odb
channel-place: $(FLOW_BUILD)/remap_channel/detail_place.odb
channel-views: $(CHANNEL_VIEWS)
channel-place-views: $(PLACE_VIEWS)
engine-synth: $(FLOW_BUILD)/remap_engine/synth.v
engine-floorplan: $(FLOW_BUILD)/remap_engine/floorplan.odb
engine-scan: $(FLOW_BUILD)/remap_engine/scan.odb
engine-pdn: $(FLOW_BUILD)/remap_engine/pdn.odb
engine-global-place: $(FLOW_BUILD)/remap_engine/global_place.odb
engine-scan-stitch: $(FLOW_BUILD)/remap_engine/scan_stitch.odb
engine-place: $(FLOW_BUILD)/remap_engine/detail_place.odb
channel-cts: $(FLOW_BUILD)/remap_channel/cts.odb
channel-global-route: $(FLOW_BUILD)/remap_channel/global_route.odb
channel-route: $(FLOW_BUILD)/remap_channel/detail_route.odb
channel-eco: $(FLOW_BUILD)/remap_channel/eco.odb
channel-final: $(FLOW_BUILD)/remap_channel/final.gds
engine-cts: $(FLOW_BUILD)/remap_engine/cts.odb
engine-global-route: $(FLOW_BUILD)/remap_engine/global_route.odb
engine-route: $(FLOW_BUILD)/remap_engine/detail_route.odb
engine-eco: $(FLOW_BUILD)/remap_engine/eco.odb
engine-final: $(FLOW_BUILD)/remap_engine/final.gds

# Hand-off views of each level: GDS, abstract, netlist, SDC by mode, and Liberty and SPEF at each corner
# Each corner and each mode gets a session of its own. The mode sessions read the slow corner's
# SPEF, and the check of the top reads the partition's hand-off Liberty.
HANDOFF_DIR := $(FLOW_BUILD)/views
HANDOFF_BLOCKS_remap_engine := $(HANDOFF_DIR)/remap_channel
define check_views
openroad -python -exit $(PROJECT_ROOT)/scripts/check_views.py $(1) $(2) $(FLOW_BUILD)/$(1)/final.odb \
	  $(FLOW_BUILD)/$(1)/orfs/objects/asap7/$(1)/base/vars.tcl $(HANDOFF_BLOCKS_$(1))
endef
define handoff
	rm -rf $(HANDOFF_DIR)/$(1)
	$(call run_stage,$(1),handoff,_WC,VIEW_CORNER=WC VIEW_DIR=$(HANDOFF_DIR)/$(1))
	$(call run_stage,$(1),handoff,_TC,VIEW_CORNER=TC VIEW_DIR=$(HANDOFF_DIR)/$(1))
	$(call run_stage,$(1),handoff,_BC,VIEW_CORNER=BC VIEW_DIR=$(HANDOFF_DIR)/$(1))
	$(call run_stage,$(1),handoff,_func,VIEW_MODE=func VIEW_DIR=$(HANDOFF_DIR)/$(1))
	$(call run_stage,$(1),handoff,_shift,VIEW_MODE=shift VIEW_DIR=$(HANDOFF_DIR)/$(1))
	$(call check_views,$(1),$(HANDOFF_DIR)/$(1))
	@echo "Hand-off views of $(1) in $(HANDOFF_DIR)/$(1)"
endef

.PHONY: views-check views-check-cases
channel-handoff: $(FLOW_BUILD)/remap_channel/final.gds
	$(call handoff,remap_channel)
engine-handoff: $(FLOW_BUILD)/remap_engine/final.gds $(CHANNEL_VIEWS) channel-handoff
	$(call handoff,remap_engine)

# Check the written views again without writing them
views-check:
	$(call check_views,remap_channel,$(HANDOFF_DIR)/remap_channel)
	$(call check_views,remap_engine,$(HANDOFF_DIR)/remap_engine)

# The check must fail on each bad view of tests/cases/
# Each case links the partition's written views into a folder of its own and spoils one file with
# the case's sed script.
VIEW_CASES := $(FLOW_BUILD)/cases/views
define view_case
	@echo "Case: $(1), $(2)"
	rm -rf $(VIEW_CASES)/$(1) && mkdir -p $(VIEW_CASES)/$(1)
	ln -s $(HANDOFF_DIR)/remap_channel/* $(VIEW_CASES)/$(1)/
	rm $(VIEW_CASES)/$(1)/$(2)
	sed -f $(PROJECT_ROOT)/tests/cases/views_$(1).sed $(HANDOFF_DIR)/remap_channel/$(2) > $(VIEW_CASES)/$(1)/$(2)
	! cmp -s $(HANDOFF_DIR)/remap_channel/$(2) $(VIEW_CASES)/$(1)/$(2)
	! $(call check_views,remap_channel,$(VIEW_CASES)/$(1))
endef

views-check-cases:
	$(call view_case,lef_pin_removed,remap_channel.lef)
	$(call view_case,lef_obstruction_removed,remap_channel.lef)
	$(call view_case,lib_direction_flipped,remap_channel_BC.lib)
	$(call view_case,lib_bus_narrowed,remap_channel_TC.lib)
	$(call view_case,sdc_missing_port,remap_channel.shift.sdc)
	$(call view_case,sdc_inner_start_point,remap_channel.func.sdc)
	@echo "Every bad view failed the check, as it must"

# Floorplan and scan checks of the placed levels
# CI places and stitches the partition, so the check reads that stage by default.
CHECK_STAGE ?= scan_stitch
CHECK := openroad -exit -no_init -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

channel-check: $(FLOW_BUILD)/remap_channel/$(CHECK_STAGE).odb
	cd $(PROJECT_ROOT) && CHECK_LEVEL=remap_channel CHECK_ODB=$< $(CHECK)
engine-check: $(FLOW_BUILD)/remap_engine/$(CHECK_STAGE).odb
	cd $(PROJECT_ROOT) && CHECK_LEVEL=remap_engine CHECK_ODB=$< $(CHECK)

# The check must fail on each bad case of tests/cases/
check-cases: $(FLOW_BUILD)/remap_channel/$(CHECK_STAGE).odb
	@mkdir -p $(FLOW_BUILD)/cases
	@echo "Case: channel settings routed on M7"
	cd $(PROJECT_ROOT) && ! CHECK_LEVEL=remap_channel CHECK_ODB=$< \
	  CHECK_SETTINGS=tests/cases/channel_routed_on_m7.settings.tcl $(CHECK)
	@echo "Case: channel counter bank moved"
	cd $(PROJECT_ROOT) && CHECK_SOURCE_ODB=$< CHECK_ODB=$(FLOW_BUILD)/cases/channel_counter_moved.odb \
	  openroad -exit -no_init -no_splash tests/cases/channel_counter_moved.tcl
	cd $(PROJECT_ROOT) && ! CHECK_LEVEL=remap_channel CHECK_ODB=$(FLOW_BUILD)/cases/channel_counter_moved.odb $(CHECK)
	@echo "Case: channel scan chain cut"
	cd $(PROJECT_ROOT) && CHECK_SOURCE_ODB=$< CHECK_ODB=$(FLOW_BUILD)/cases/channel_chain_cut.odb \
	  openroad -exit -no_init -no_splash tests/cases/channel_chain_cut.tcl
	cd $(PROJECT_ROOT) && ! CHECK_LEVEL=remap_channel CHECK_ODB=$(FLOW_BUILD)/cases/channel_chain_cut.odb $(CHECK)
	@echo "Case: channel constraint that matches nothing"
	cd $(PROJECT_ROOT) && PROJECT_ROOT=$(PROJECT_ROOT) LEVEL=remap_channel BUILD_DIR=$(FLOW_BUILD)/remap_channel \
	  ORFS_VARS=$(FLOW_BUILD)/remap_channel/orfs/objects/asap7/remap_channel/base/vars.tcl \
	  openroad -exit -no_init -no_splash tests/cases/channel_unmatched_port.tcl
	@echo "Every bad case failed, as it must"

# Layout pictures for runs/
# PICTURE_STAGE=final draws the routed database into runs/LEVEL_final.png.
PYTHON_EXE ?= python3
PICTURE_STAGE ?= detail_place
PICTURE_NAME = $(if $(filter detail_place,$(PICTURE_STAGE)),place,$(PICTURE_STAGE))
define picture
	cd $(PROJECT_ROOT) && PICTURE_ODB=$(FLOW_BUILD)/$(1)/$(PICTURE_STAGE).odb PICTURE_BOXES=$(FLOW_BUILD)/$(1)/picture.boxes \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/scripts/picture.tcl
	$(PYTHON_EXE) $(PROJECT_ROOT)/flow/scripts/picture.py $(FLOW_BUILD)/$(1)/picture.boxes \
	  $(PROJECT_ROOT)/runs/$(1)_$(PICTURE_NAME).png
endef

channel-picture: $(FLOW_BUILD)/remap_channel/$(PICTURE_STAGE).odb
	$(call picture,remap_channel)
engine-picture: $(FLOW_BUILD)/remap_engine/$(PICTURE_STAGE).odb
	$(call picture,remap_engine)

flow-clean:
	rm -rf $(FLOW_BUILD)/remap_channel $(FLOW_BUILD)/remap_engine
