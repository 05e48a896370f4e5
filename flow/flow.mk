# Layout flow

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
FUNC_SDC ?= constraints/galax_harq_func.sdc
SENSOR_LEF ?= views/pvt_sensor.lef
SENSOR_LIB ?= views/pvt_sensor_slow.lib
PNR_HOOKS ?= tools/pnr_hooks.tcl

# Outline, fixed at RTL freeze from the netlist's cell area with scan
FROZEN_CELL_AREA ?= 6496.8

# Scan
SCAN_CHAINS_CLK ?= 16
ASYNC_INPUTS ?= rst_n rst_ring_n rst_sns_n

export LAYOUT_DIR PLATFORM_DIR NETLIST SDC SENSOR_LEF SENSOR_LIB PNR_HOOKS SCAN_CHAINS_CLK ASYNC_INPUTS

LAYOUT_STAGES := floorplan grid scan_swap global_place scan_stitch detail_place
HASH_DIR := $(LAYOUT_DIR)/hash
LOG_DIR := $(LAYOUT_DIR)/logs
STAGE_DIR := flow/stages
COMMON_INPUTS := $(STAGE_DIR)/common.tcl $(LAYOUT_DIR)/floorplan.tcl $(SENSOR_LEF) $(SENSOR_LIB) $(wildcard $(PNR_HOOKS))
LAYOUT_SETTINGS = $(PLATFORM_DIR) $(LAYOUT_THREADS) $(FROZEN_CELL_AREA) $(SCAN_CHAINS_CLK) $(ASYNC_INPUTS) $(HOLD_MARGIN)

PLAN_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(SENSOR_LEF)

# The floorplan script; a derivative names its own
PLAN_SCRIPT ?= flow/floorplan.py

# What each stage reads besides its script. A derivative may name a stage's script of its own as STAGE_script.
plan_inputs := $(PLAN_SCRIPT) $(PLAN_EXTRA) $(NETLIST) $(SENSOR_LEF)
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
	signoff run $(CONFIG) --early $(LAYOUT_DIR)/detail_place.def

# A stage is redone when the content of what it reads changes, whatever the file dates say.
.SECONDEXPANSION:
$(HASH_DIR)/%.inputs: $$(if $$(filter plan spares_plan spares_early_plan,$$*),,$$(or $$($$*_script),$$(STAGE_DIR)/$$*.tcl) $$(COMMON_INPUTS)) $$($$*_inputs) layout-force | $(HASH_DIR)
	@md5sum $(if $(filter plan spares_plan spares_early_plan,$*),,$(or $($*_script),$(STAGE_DIR)/$*.tcl) $(COMMON_INPUTS)) $($*_inputs) > $@.new
	@echo "settings $(LAYOUT_SETTINGS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: inputs of $* changed"; fi

$(HASH_DIR) $(LOG_DIR):
	mkdir -p $@

BUMP_FILES := $(foreach net,VDD VSS VDDS,$(LAYOUT_DIR)/bumps_$(net).vsrc)

$(LAYOUT_DIR)/floorplan.tcl $(LAYOUT_DIR)/floorplan.json $(LAYOUT_DIR)/power_sources.toml $(BUMP_FILES) &: $(HASH_DIR)/plan.inputs | $(LOG_DIR)
	set -o pipefail; python3 $(PLAN_SCRIPT) --netlist $(NETLIST) --cell-area $(FROZEN_CELL_AREA) --lef $(PLAN_LEFS) --out $(LAYOUT_DIR) \
	  2>&1 | tee $(LOG_DIR)/plan.log

# The DEF is written behind the database by the same stage. A grouped rule for both made make redo a stage whenever
# one goal named both files.
$(LAYOUT_DIR)/%.odb: $(HASH_DIR)/%.inputs | $(LOG_DIR)
	@echo "layout: $* stage, log in $(LOG_DIR)/$*.log"
	set -o pipefail; $(PNR_RUN) -threads $(LAYOUT_THREADS) $(or $($*_script),$(STAGE_DIR)/$*.tcl) 2>&1 | tee $(LOG_DIR)/$*.log

$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb
	@test -f $@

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

# Clock tree, routing and the final layout

SENSOR_FAST_LIB ?= views/pvt_sensor_fast.lib
SENSOR_TYPICAL_LIB ?= views/pvt_sensor_typical.lib
PNR_CLOSING_HOOKS ?= tools/pnr_closing.tcl
PYTHON_EXE ?= python3
HOLD_MARGIN ?= 5
ECO_SPEF_DIR ?= $(BUILD)/signoff/galax_harq/parasitics
# The stage that the clock tree starts from: the placement repair, or a stage that the grade puts behind it
CTS_START ?= place_repair
export SENSOR_FAST_LIB SENSOR_TYPICAL_LIB PNR_CLOSING_HOOKS ECO_SPEF_DIR HOLD_MARGIN CTS_START

LATE_STAGES := place_repair spares_early cts scan_restitch cts_repair global_route fill detail_route final eco eco_erasure spares_place spares_route spares
LATE_INPUTS := $(STAGE_DIR)/corners.tcl $(SENSOR_FAST_LIB) $(SENSOR_TYPICAL_LIB) $(wildcard $(PNR_CLOSING_HOOKS))

place_repair_inputs := $(LAYOUT_DIR)/detail_place.odb $(SDC) $(LATE_INPUTS)
spares_early_inputs := $(LAYOUT_DIR)/place_repair.odb $(LAYOUT_DIR)/place_repair.def $(LAYOUT_DIR)/spares_early_plan.tcl $(SDC) \
                       $(LATE_INPUTS) $(STAGE_DIR)/eco_steps.tcl
cts_inputs := $(LAYOUT_DIR)/$(CTS_START).odb $(SDC) $(LATE_INPUTS)
scan_restitch_inputs := $(LAYOUT_DIR)/cts.odb $(SDC) $(LATE_INPUTS) flow/scan/restitch.tcl
cts_repair_inputs := $(LAYOUT_DIR)/scan_restitch.odb $(SDC) $(LATE_INPUTS)
global_route_inputs := $(LAYOUT_DIR)/cts_repair.odb $(SDC) $(LATE_INPUTS)
fill_inputs := $(LAYOUT_DIR)/global_route.odb $(LATE_INPUTS)
detail_route_inputs := $(LAYOUT_DIR)/fill.odb $(SDC) $(LATE_INPUTS)
final_inputs := $(LAYOUT_DIR)/detail_route.odb $(SDC) $(LATE_INPUTS)
eco_inputs := $(LAYOUT_DIR)/final.odb $(SDC) $(LATE_INPUTS)
eco_erasure_inputs := $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef $(SDC) $(LATE_INPUTS) \
                      $(STAGE_DIR)/eco_steps.tcl
spares_plan_inputs := flow/spares/plan.py flow/spares/regions.py flow/spares/def_file.py $(LAYOUT_DIR)/eco_erasure.def \
                      $(LAYOUT_DIR)/floorplan.json
spares_place_inputs := $(LAYOUT_DIR)/eco_erasure.odb $(LAYOUT_DIR)/eco_erasure.def $(LAYOUT_DIR)/eco_erasure.spef \
                       $(LAYOUT_DIR)/spares_plan.tcl $(SDC) $(LATE_INPUTS) $(STAGE_DIR)/eco_steps.tcl
spares_route_inputs := $(LAYOUT_DIR)/spares_place.odb $(STAGE_DIR)/eco_steps.tcl flow/spares/held_def.py flow/spares/def_file.py $(LATE_INPUTS)
spares_inputs := $(LAYOUT_DIR)/spares_route.odb $(LAYOUT_DIR)/spares_plan.tcl $(LAYOUT_DIR)/eco_erasure.def \
                 flow/spares/routing_diff.py flow/spares/def_file.py $(SDC) $(LATE_INPUTS) $(STAGE_DIR)/eco_steps.tcl

CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BLACK_BOXES := fakeram7_.*|pvt_sensor
VIEW_DIR ?= $(LAYOUT_DIR)/views
VIEW_STAGE ?= final
VIEW_CORNERS := slow typical fast

.PHONY: cts route final views eco eco-erasure spares spares-plan clock-check clock-levels final-picture hold-paths hold-buffers hold-library layout-late-clean

cts: $(LAYOUT_DIR)/cts_repair.odb

route: $(LAYOUT_DIR)/detail_route.odb

final: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v

eco: $(LAYOUT_DIR)/eco.def $(LAYOUT_DIR)/eco.gds $(LAYOUT_DIR)/eco.v

# Release 1.2: the erasure patch on release 1.1's routed layout
eco-erasure: $(LAYOUT_DIR)/eco_erasure.def $(LAYOUT_DIR)/eco_erasure.gds $(LAYOUT_DIR)/eco_erasure.v

# Release 1.3: spare cell groups on release 1.2's routed layout
spares: $(LAYOUT_DIR)/spares.def $(LAYOUT_DIR)/spares.gds $(LAYOUT_DIR)/spares.v

# The plan states the groups, cells and tie nets before the stage runs
SPARE_BASE_MD5 := cb280c86ef1babc365f6bdc675e31076
spares-plan: $(LAYOUT_DIR)/spares_plan.tcl
	@cat $(LAYOUT_DIR)/spares_plan.txt

$(LAYOUT_DIR)/spares_plan.tcl: $(HASH_DIR)/spares_plan.inputs | $(LOG_DIR)
	set -o pipefail; python3 flow/spares/plan.py --def $(LAYOUT_DIR)/eco_erasure.def --layout $(LAYOUT_DIR) --lef $(PLAN_LEFS) \
	  --md5 $(SPARE_BASE_MD5) --out $@ 2>&1 | tee $(LOG_DIR)/spares_plan.log

final-picture: $(LAYOUT_DIR)/final.png

# The netlist and constraints are written by the stage that writes the database
$(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.sdc: $(LAYOUT_DIR)/final.odb
	@test -f $@
$(LAYOUT_DIR)/eco.v $(LAYOUT_DIR)/eco.sdc: $(LAYOUT_DIR)/eco.odb
	@test -f $@
$(LAYOUT_DIR)/eco_erasure.v $(LAYOUT_DIR)/eco_erasure.sdc $(LAYOUT_DIR)/eco_erasure.spef: $(LAYOUT_DIR)/eco_erasure.odb
	@test -f $@
$(LAYOUT_DIR)/spares.v $(LAYOUT_DIR)/spares.sdc $(LAYOUT_DIR)/spares.spef: $(LAYOUT_DIR)/spares.odb
	@test -f $@
$(LAYOUT_DIR)/final.spef: $(LAYOUT_DIR)/final.odb
	@test -f $@

# Merge the layout with the kit's cell layouts; the SRAMs and the sensor stay black boxes
$(LAYOUT_DIR)/%.gds: $(LAYOUT_DIR)/%.def flow/gds.py
	set -o pipefail; $(PYTHON_EXE) flow/gds.py --def $< --top galax_harq --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLAN_LEFS) --gds $(CELL_GDS) --allow-empty '$(BLACK_BOXES)' --out $@.partial 2>&1 | tee $(LOG_DIR)/$*_gds.log
	mv $@.partial $@

# Skew, insertion delay and sensor clearance of the trees at both corners
clock-check: $(LAYOUT_DIR)/final.odb flow/checks/clock_tree.tcl
	mkdir -p $(LAYOUT_DIR)/reports
	set -o pipefail; for corner in slow fast; do \
	  CLOCK_STAGE=final CLOCK_CORNER=$$corner $(PNR_RUN) -threads $(LAYOUT_THREADS) flow/checks/clock_tree.tcl 2>&1 \
	    | tee $(LAYOUT_DIR)/reports/final.clock_tree.$$corner.rpt || exit 1; \
	done

# Tree of clk by level and sink group, with the SRAM clock lead, at both corners, before repair and as routed
clock-levels: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/cts.odb flow/checks/clock_levels.tcl
	mkdir -p $(LAYOUT_DIR)/reports
	for stage in cts final; do for corner in slow fast; do \
	  CLOCK_STAGE=$$stage CLOCK_CORNER=$$corner $(PNR_RUN) -threads $(LAYOUT_THREADS) flow/checks/clock_levels.tcl \
	    > $(LAYOUT_DIR)/reports/$$stage.clock_levels.$$corner.rpt 2>&1 || exit 1; \
	  grep '^clock levels: ' $(LAYOUT_DIR)/reports/$$stage.clock_levels.$$corner.rpt; \
	done; done

# Hold paths at the fast corner in both modes, on the clock tree before and after the restitch, ahead of repair
HOLD_DIR := $(LAYOUT_DIR)/reports/hold
hold-paths: $(LAYOUT_DIR)/scan_restitch.odb flow/checks/hold_paths.tcl flow/checks/hold_paths.py
	mkdir -p $(HOLD_DIR)
	set -o pipefail; for stage in cts scan_restitch; do for mode in func shift; do \
	  HOLD_STAGE=$$stage HOLD_CORNER=fast HOLD_WINDOW=0 SDC=$$( [ $$mode = func ] && echo $(FUNC_SDC) || echo constraints/galax_harq_$$mode.sdc ) HOLD_REPORT=$(HOLD_DIR)/$$stage.$$mode.rpt \
	    $(PNR_RUN) -threads $(LAYOUT_THREADS) flow/checks/hold_paths.tcl > $(HOLD_DIR)/$$stage.$$mode.log 2>&1 || exit 1; \
	done; done
	set -o pipefail; python3 flow/checks/hold_paths.py $(foreach stage,cts scan_restitch,$(foreach mode,func shift,$(HOLD_DIR)/$(stage).$(mode).rpt)) \
	  --json $(HOLD_DIR)/summary.json | tee $(HOLD_DIR)/summary.txt

# Library hold time of each hold path beside its Liberty table value, at the fast corner in func mode, ahead of repair
hold-library: $(LAYOUT_DIR)/scan_restitch.odb flow/checks/hold_library.tcl flow/checks/hold_library.py
	mkdir -p $(HOLD_DIR)
	set -o pipefail; for stage in cts scan_restitch; do \
	  HOLD_STAGE=$$stage HOLD_CORNER=fast HOLD_WINDOW=0 SDC=constraints/galax_harq_func.sdc \
	    HOLD_REPORT=$(HOLD_DIR)/$$stage.func.library.tsv \
	    $(PNR_RUN) -threads $(LAYOUT_THREADS) flow/checks/hold_library.tcl > $(HOLD_DIR)/$$stage.func.library.log 2>&1 || exit 1; \
	done
	set -o pipefail; python3 flow/checks/hold_library.py $(foreach stage,cts scan_restitch,$(HOLD_DIR)/$(stage).func.library.tsv) \
	  --liberty $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib) \
	  --json $(HOLD_DIR)/library.json | tee $(HOLD_DIR)/library.txt

# Hold buffers of the final layout by the pins they reach, and each once by the class of hold path
hold-buffers: $(LAYOUT_DIR)/final.odb flow/checks/hold_buffers.tcl
	mkdir -p $(HOLD_DIR)
	set -o pipefail; HOLD_STAGE=final $(PNR_RUN) -threads $(LAYOUT_THREADS) flow/checks/hold_buffers.tcl 2>&1 \
	  | grep -E '^hold buffers|ERROR|Error' | tee $(HOLD_DIR)/final.buffers.txt

# Hand-off views, each timing view in a session of its own, from constraints without the port driving cell
VIEW_THREADS ?= 4
VIEW_WORK_DIR := $(VIEW_DIR)/work
VIEW_MODES := func shift
VIEW_TIMING_SDC := $(VIEW_WORK_DIR)/galax_harq_func.sdc
VIEW_CONSTRAINTS := $(foreach name,func shift common,constraints/galax_harq_$(name).sdc)
SENSOR_VIEWS := $(SENSOR_LEF) $(SENSOR_LIB) $(SENSOR_TYPICAL_LIB) $(SENSOR_FAST_LIB) tb/models/pvt_sensor.sv
SENSOR_COPIES := $(addprefix $(VIEW_DIR)/,$(notdir $(SENSOR_VIEWS)))
VIEW_FILES := $(VIEW_DIR)/galax_harq.gds $(VIEW_DIR)/galax_harq.lef $(VIEW_DIR)/galax_harq.v $(VIEW_DIR)/galax_harq_pg.v \
              $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/galax_harq_$(corner).lib $(VIEW_DIR)/galax_harq_$(corner).spef) \
              $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/galax_harq_$(mode).sdc) \
              $(addprefix $(VIEW_DIR)/,$(VIEW_CONSTRAINTS)) $(SENSOR_COPIES)
VIEW_RUN = VIEW_DIR=$(VIEW_DIR) VIEW_WORK_DIR=$(VIEW_WORK_DIR) VIEW_STAGE=$(VIEW_STAGE) $(PNR_RUN) -threads $(VIEW_THREADS)

.PHONY: views-check views-compare views-diff

views: $(VIEW_FILES)

# Stop if a driving cell is left, because the timing model would count its delay into every arc
$(VIEW_TIMING_SDC): $(FUNC_SDC) constraints/galax_harq_common.sdc
	mkdir -p $(@D)
	cp $(FUNC_SDC) $@
	grep -v '^\s*set_driving_cell' constraints/galax_harq_common.sdc > $(@D)/galax_harq_common.sdc
	! grep -n 'set_driving_cell' $(@D)/galax_harq_common.sdc

# Extraction and timing model of one corner, and from the slow session the raw abstract and the netlists
# VIEW_PARASITICS names a sign-off run's parasitics folder, whose extraction the views then take in place of the
# router's own
VIEW_PARASITICS ?=
VIEW_PARASITICS_FILES = $(if $(VIEW_PARASITICS),$(foreach corner,SS TT FF,$(VIEW_PARASITICS)/$(corner).spef))
$(VIEW_DIR)/galax_harq_%.lib $(VIEW_DIR)/galax_harq_%.spef &: $(LAYOUT_DIR)/$(VIEW_STAGE).odb flow/views.tcl $(VIEW_TIMING_SDC) \
    $(COMMON_INPUTS) $(LATE_INPUTS) $(VIEW_PARASITICS_FILES) | $(LOG_DIR)
	set -o pipefail; VIEW_CORNER=$* SDC=$(VIEW_TIMING_SDC) VIEW_PARASITICS=$(VIEW_PARASITICS) $(VIEW_RUN) flow/views.tcl 2>&1 \
	  | tee $(LOG_DIR)/views_$*.log

$(VIEW_WORK_DIR)/galax_harq.lef $(VIEW_DIR)/galax_harq.v $(VIEW_DIR)/galax_harq_pg.v: $(VIEW_DIR)/galax_harq_slow.lib
	@test -f $@

# Constraints of one mode as the router resolves them, from the committed constraints
# The grade's functional constraints are written under the base's name, so that both grades hand over the same files
VIEW_MODE_SDC = $(if $(filter func,$*),$(FUNC_SDC),constraints/galax_harq_$*.sdc)
$(VIEW_DIR)/galax_harq_%.sdc: $$(VIEW_MODE_SDC) constraints/galax_harq_common.sdc $(VIEW_DIR)/galax_harq_slow.spef \
    flow/views_sdc.tcl $(COMMON_INPUTS) $(LATE_INPUTS) | $(LOG_DIR)
	set -o pipefail; VIEW_MODE=$* SDC=$(VIEW_MODE_SDC) $(VIEW_RUN) flow/views_sdc.tcl 2>&1 | tee $(LOG_DIR)/views_$*_sdc.log

$(VIEW_DIR)/galax_harq.lef: $(VIEW_WORK_DIR)/galax_harq.lef flow/views_lef.py $(BUMP_FILES) | $(LOG_DIR)
	set -o pipefail; $(PYTHON_EXE) flow/views_lef.py --abstract $< --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --bumps $(BUMP_FILES) --out $@.partial 2>&1 | tee $(LOG_DIR)/views_lef.log
	mv $@.partial $@

$(VIEW_DIR)/galax_harq.gds: $(LAYOUT_DIR)/$(VIEW_STAGE).gds $(LAYOUT_DIR)/$(VIEW_STAGE).def flow/views_gds.py | $(LOG_DIR)
	mkdir -p $(@D)
	set -o pipefail; $(PYTHON_EXE) flow/views_gds.py --gds $(LAYOUT_DIR)/$(VIEW_STAGE).gds --def $(LAYOUT_DIR)/$(VIEW_STAGE).def --top galax_harq \
	  --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --lef $(PLAN_LEFS) --black-boxes '$(BLACK_BOXES)' --out $@.partial \
	  2>&1 | tee $(LOG_DIR)/views_gds.log
	mv $@.partial $@

# Committed constraints and the sensor's views, as delivered
$(VIEW_DIR)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(SENSOR_COPIES) &: $(SENSOR_VIEWS)
	mkdir -p $(VIEW_DIR)
	cp $^ $(VIEW_DIR)/

# Load every view as an integrator would. The views are read as they stand and never rebuilt here.
VIEW_CHECK_DIR ?= $(BUILD)/checks/views
VIEW_CHECK_THREADS ?= 4
STA ?= sta
VERILATOR ?= verilator
views-check:
	mkdir -p $(VIEW_CHECK_DIR)
	set -o pipefail; $(PYTHON_EXE) flow/checks/views_check.py --views $(VIEW_DIR) --def $(LAYOUT_DIR)/$(VIEW_STAGE).def \
	  --plan $(LAYOUT_DIR)/floorplan.json --bumps $(BUMP_FILES) --platform $(PLATFORM_DIR) --black-boxes '$(BLACK_BOXES)' \
	  --sensor $(SENSOR_VIEWS) --sensor-packages rtl/galax_harq_pkg.sv tb/galax_harq_tb_pkg.sv \
	  --openroad $(OPENROAD) --sta $(STA) --verilator $(VERILATOR) --threads $(VIEW_CHECK_THREADS) --out $(VIEW_CHECK_DIR) \
	  2>&1 | tee $(VIEW_CHECK_DIR).log

# Hold the timing views against a sign-off run (SIGNOFF_RUN=build/signoff/NAME), after views-check
views-compare:
	mkdir -p $(VIEW_CHECK_DIR)
	set -o pipefail; $(PYTHON_EXE) flow/checks/views_compare.py --check $(VIEW_CHECK_DIR) --signoff $(SIGNOFF_RUN) \
	  --views $(VIEW_DIR) --platform $(PLATFORM_DIR) --sta $(STA) --threads $(VIEW_CHECK_THREADS) --out $(VIEW_CHECK_DIR)/compare \
	  2>&1 | tee $(VIEW_CHECK_DIR)_compare.log

# A release's views against the one before: ports, pins, outline, arcs and constraints the same, the rest listed.
# By default release 1.2's against release 1.1's.
VIEWS_DIFF_BASE ?= $(LAYOUT_DIR)/views
VIEWS_DIFF_NEW ?= $(BUILD)/eco/views
VIEWS_DIFF_NAME ?= views_diff
views-diff:
	mkdir -p $(BUILD)/checks
	set -o pipefail; $(PYTHON_EXE) flow/checks/views_diff.py --base $(VIEWS_DIFF_BASE) --new $(VIEWS_DIFF_NEW) \
	  --json $(BUILD)/checks/$(VIEWS_DIFF_NAME).json 2>&1 | tee $(BUILD)/checks/$(VIEWS_DIFF_NAME).log

.PRECIOUS: $(LAYOUT_DIR)/%.gds
.SECONDARY: $(foreach stage,$(LATE_STAGES),$(LAYOUT_DIR)/$(stage).odb $(LAYOUT_DIR)/$(stage).def)

layout-clean: layout-late-clean

layout-late-clean:
	rm -f $(foreach stage,$(LATE_STAGES),$(LAYOUT_DIR)/$(stage).*)
	rm -rf $(VIEW_DIR)
