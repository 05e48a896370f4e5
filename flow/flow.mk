# Layout flow, floorplan to detailed placement

ifndef PNR_RUN
include tools/tools.mk
endif

BUILD ?= build
LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Inputs from synthesis and the sensor views
NETLIST ?= $(BUILD)/synth/galax_harq.v
SDC ?= constraints/galax_harq_func.sdc
SENSOR_LEF ?= views/pvt_sensor.lef
SENSOR_LIB ?= views/pvt_sensor_slow.lib
PNR_HOOKS ?= tools/pnr_hooks.tcl

# Scan
SCAN_CHAINS_CLK ?= 16
ASYNC_INPUTS ?= rst_n rst_ring_n rst_sns_n

export LAYOUT_DIR PLATFORM_DIR NETLIST SDC SENSOR_LEF SENSOR_LIB PNR_HOOKS SCAN_CHAINS_CLK ASYNC_INPUTS

LAYOUT_STAGES := floorplan grid scan_swap global_place scan_stitch detail_place
HASH_DIR := $(LAYOUT_DIR)/hash
LOG_DIR := $(LAYOUT_DIR)/logs
STAGE_DIR := flow/stages
COMMON_INPUTS := $(STAGE_DIR)/common.tcl $(LAYOUT_DIR)/floorplan.tcl $(SENSOR_LEF) $(SENSOR_LIB) $(wildcard $(PNR_HOOKS))
LAYOUT_SETTINGS = $(PLATFORM_DIR) $(LAYOUT_THREADS) $(SCAN_CHAINS_CLK) $(ASYNC_INPUTS)

PLAN_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(SENSOR_LEF)

# What each stage reads besides its script
plan_inputs := flow/floorplan.py $(NETLIST) $(SENSOR_LEF)
floorplan_inputs := $(NETLIST)
grid_inputs := $(LAYOUT_DIR)/floorplan.odb
scan_swap_inputs := $(LAYOUT_DIR)/grid.odb flow/scan/swap.tcl
global_place_inputs := $(LAYOUT_DIR)/scan_swap.odb $(SDC)
scan_stitch_inputs := $(LAYOUT_DIR)/global_place.odb $(SDC) flow/scan/stitch.tcl
detail_place_inputs = $(LAYOUT_DIR)/scan_stitch.odb $(SDC) $(BUMP_FILES)

.PHONY: place layout-check layout-picture layout-early layout-clean layout-force

place: $(LAYOUT_DIR)/detail_place.odb

# Hold the placed design and the flow's settings to the floorplan and scan targets
layout-check: $(LAYOUT_DIR)/detail_place.odb
	python3 flow/checks/floorplan_check.py --def $(LAYOUT_DIR)/detail_place.def --plan $(LAYOUT_DIR)/floorplan.json \
	  --lef $(PLAN_LEFS) --stage-dir $(STAGE_DIR)

layout-picture: $(LAYOUT_DIR)/detail_place.png

layout-early: $(LAYOUT_DIR)/detail_place.odb
	signoff run signoff/galax_harq.toml --early $(LAYOUT_DIR)/detail_place.def

# A stage is redone when the content of what it reads changes, whatever the file dates say.
.SECONDEXPANSION:
$(HASH_DIR)/%.inputs: $$(if $$(filter plan,$$*),,$$(STAGE_DIR)/$$*.tcl $$(COMMON_INPUTS)) $$($$*_inputs) layout-force | $(HASH_DIR)
	@md5sum $(if $(filter plan,$*),,$(STAGE_DIR)/$*.tcl $(COMMON_INPUTS)) $($*_inputs) > $@.new
	@echo "settings $(LAYOUT_SETTINGS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: inputs of $* changed"; fi

$(HASH_DIR) $(LOG_DIR):
	mkdir -p $@

BUMP_FILES := $(foreach net,VDD VSS VDDS,$(LAYOUT_DIR)/bumps_$(net).vsrc)

$(LAYOUT_DIR)/floorplan.tcl $(LAYOUT_DIR)/floorplan.json $(LAYOUT_DIR)/power_sources.toml $(BUMP_FILES) &: $(HASH_DIR)/plan.inputs | $(LOG_DIR)
	set -o pipefail; python3 flow/floorplan.py --netlist $(NETLIST) --lef $(PLAN_LEFS) --out $(LAYOUT_DIR) \
	  2>&1 | tee $(LOG_DIR)/plan.log

$(LAYOUT_DIR)/%.odb $(LAYOUT_DIR)/%.def: $(HASH_DIR)/%.inputs | $(LOG_DIR)
	@echo "layout: $* stage, log in $(LOG_DIR)/$*.log"
	set -o pipefail; $(PNR_RUN) -threads $(LAYOUT_THREADS) $(STAGE_DIR)/$*.tcl 2>&1 | tee $(LOG_DIR)/$*.log

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl

# Keep the hashes and the stage databases, which make would otherwise drop as intermediate
.PRECIOUS: $(HASH_DIR)/%.inputs
.SECONDARY: $(foreach stage,$(LAYOUT_STAGES),$(LAYOUT_DIR)/$(stage).odb $(LAYOUT_DIR)/$(stage).def)

layout-force:

layout-clean:
	rm -rf $(LAYOUT_DIR)/hash $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	rm -f $(foreach stage,$(LAYOUT_STAGES),$(LAYOUT_DIR)/$(stage).*)
	rm -f $(LAYOUT_DIR)/power_sources.toml $(LAYOUT_DIR)/bumps_*.vsrc $(LAYOUT_DIR)/scan_chains.json
