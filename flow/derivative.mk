# Derivatives. DERIV=sq builds the square-slot derivative under build/sq: release 1.4's function (the patched copy
# that release 1.4 and the 1.25 GHz grade take) laid out afresh at 1.125 GHz in a square slot of 356.0 x 356.0 um,
# with its own floorplan, grid, clock tree and spares. Every target of the base flow then works on the derivative's
# folder, for example 'make DERIV=sq place'. Without DERIV nothing here changes the base flow.

ifeq ($(DERIV),sq)
ifneq ($(GRADE),)
$(error DERIV=sq and GRADE=$(GRADE) are separate layouts: give one)
endif
override BUILD := $(BASE_BUILD)/sq
override CONFIG := signoff/galax_harq_sq.toml
override DESIGN := $(BASE_BUILD)/broadcast/src/design.json

# The derivative's netlist is release 1.4's: the same patched copy, constraints and settings
override SYNTH_DIR := $(BASE_BUILD)/broadcast/synth
NETLIST := $(SYNTH_DIR)/galax_harq.v

# Set the exported layout variables here, because a make above this one may pass another layout's values
LAYOUT_DIR := $(BUILD)/layout
SDC := constraints/galax_harq_func.sdc
FUNC_SDC := constraints/galax_harq_func.sdc

# Floorplan, grid and clock tree of its own
PLAN_SCRIPT := flow/floorplan_sq.py
PLAN_EXTRA := flow/floorplan.py
grid_script := flow/stages/grid_sq.tcl
cts_script := flow/stages/cts_sq.tcl
final_script := flow/stages/final_sq.tcl

# The derivative repairs against the grade's reading with its setup margin, and hold with a margin above the 5 ps
# goal for that reading's optimism at FF (tools/pnr_hooks_sq.tcl)
override PNR_HOOKS := tools/pnr_hooks_sq.tcl
HOLD_MARGIN := 8

# Spare groups are placed after the placement repair and before the clock tree, as in the grade
CTS_START := spares_early
SCAN_SPARE := spare_*
SPARE_STAGE := final
SPARE_BASE :=
SPARE_VIEW_DIR = $(LAYOUT_DIR)/views
ECO_SPEF_DIR := $(BUILD)/signoff/galax_harq_sq/parasitics
SIGNOFF_RUN := $(BUILD)/signoff/galax_harq_sq

# The derivative's spare targets by class and tree targets
SPARE_TARGETS := flow/spares/sq_targets.json
GRADE_TREE_TARGETS := flow/checks/sq_tree_targets.json
GRADE_TREE_KEY := sq

# The views take sign-off's extraction, so that their timing and minimum period agree with sign-off's
VIEW_PARASITICS := $(SIGNOFF_RUN)/parasitics
CHECK_DESIGN := $(DESIGN)

else ifeq ($(DERIV),lp)
# Release 1.7: the low-power version. Release 1.4's function with a clock gate at each SRAM clock pin (eco/lp), laid
# out afresh at 1.125 GHz in release 1.4's slot: release 1.1's floorplan, grid, pins and bumps, the derivative's repair
# reading and margins, its tree method with the SRAM gates fed from taps on the trunk, and its routed slew repair.
ifneq ($(GRADE),)
$(error DERIV=lp and GRADE=$(GRADE) are separate layouts: give one)
endif
override BUILD := $(BASE_BUILD)/lp
override CONFIG := signoff/galax_harq_lp.toml
override DESIGN := $(BASE_BUILD)/lp/src/design.json

# The low-power version's own synthesis of its patched copy, with the base's constraints
override SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/galax_harq.v

# Set the exported layout variables here, because a make above this one may pass another layout's values
LAYOUT_DIR := $(BUILD)/layout
SDC := constraints/galax_harq_func.sdc
FUNC_SDC := constraints/galax_harq_func.sdc

# Clock tree and final stage of their own: the SRAM gates fed from taps on the builder's trunk, and slew repaired with
# the scan enables free right after the tree and again on the routed layout
cts_script := flow/stages/cts_lp.tcl
final_script := flow/stages/final_lp.tcl

# The derivative's reading and setup margin, and hold with an 8 ps margin
override PNR_HOOKS := tools/pnr_hooks_sq.tcl
HOLD_MARGIN := 8

# Spare groups are placed after the placement repair and before the clock tree, with targets from a trial tree's slack
CTS_START := spares_early
SCAN_SPARE := spare_*
SPARE_STAGE := final
SPARE_BASE :=
SPARE_VIEW_DIR = $(LAYOUT_DIR)/views
ECO_SPEF_DIR := $(BUILD)/signoff/galax_harq_lp/parasitics
SIGNOFF_RUN := $(BUILD)/signoff/galax_harq_lp
SPARE_TARGETS := flow/spares/lp_targets.json
SPARE_SLACK_TSV := $(BUILD)/checks/judge-trial/cts_repair.signoff.tsv
GRADE_TREE_TARGETS := flow/checks/lp_tree_targets.json
GRADE_TREE_KEY := lp

# The views take sign-off's extraction, so that their timing and minimum period agree with sign-off's
VIEW_PARASITICS := $(SIGNOFF_RUN)/parasitics
CHECK_DESIGN := $(DESIGN)

else ifneq ($(DERIV),)
$(error DERIV=$(DERIV): the derivatives are sq and lp)
endif

# Trial tree of the low-power version: its tree stage on the placement repair, without the spares, in a folder of its
# own, and the classes judged on it in sign-off's timer. Its slack sets the spare targets, and its tree figures are
# stated before the real tree.
ifeq ($(DERIV),lp)
LP_TRIAL_DIR := $(BUILD)/trial
.PHONY: lp-tree-trial
lp-tree-trial: $(LAYOUT_DIR)/place_repair.odb
	rm -rf $(LP_TRIAL_DIR)
	mkdir -p $(LP_TRIAL_DIR)/logs
	cp $(LAYOUT_DIR)/place_repair.odb $(LAYOUT_DIR)/place_repair.def $(LAYOUT_DIR)/floorplan.tcl $(LAYOUT_DIR)/floorplan.json \
	  $(LP_TRIAL_DIR)/
	set -o pipefail; LAYOUT_DIR=$(LP_TRIAL_DIR) CTS_START=place_repair $(PNR_RUN) -threads $(LAYOUT_THREADS) $(cts_script) 2>&1 \
	  | tee $(LP_TRIAL_DIR)/logs/cts.log
	$(MAKE) --no-print-directory DERIV=lp judge JUDGE_STAGE=cts LAYOUT_DIR=$(LP_TRIAL_DIR) JUDGE_DIR=$(BUILD)/checks/judge-trial

# Repair the trial tree as the real one is, without restitching the chains, which moves no cell, and judge it again
.PHONY: lp-tree-trial-repair
lp-tree-trial-repair:
	cp $(LP_TRIAL_DIR)/cts.odb $(LP_TRIAL_DIR)/scan_restitch.odb
	set -o pipefail; LAYOUT_DIR=$(LP_TRIAL_DIR) $(PNR_RUN) -threads $(LAYOUT_THREADS) $(or $(cts_repair_script),$(STAGE_DIR)/cts_repair.tcl) \
	  2>&1 | tee $(LP_TRIAL_DIR)/logs/cts_repair.log
	$(MAKE) --no-print-directory DERIV=lp judge JUDGE_STAGE=cts_repair LAYOUT_DIR=$(LP_TRIAL_DIR) JUDGE_DIR=$(BUILD)/checks/judge-trial
endif

# Tree of the trial by level and sink group, with the SRAM clock lead at the macro pins, at both corners
ifeq ($(DERIV),lp)
.PHONY: lp-tree-trial-levels
lp-tree-trial-levels:
	mkdir -p $(LP_TRIAL_DIR)/reports
	for corner in slow fast; do \
	  LAYOUT_DIR=$(LP_TRIAL_DIR) CLOCK_STAGE=cts CLOCK_CORNER=$$corner $(PNR_RUN) -threads $(CHECKS_THREADS) flow/checks/clock_levels.tcl \
	    > $(LP_TRIAL_DIR)/reports/cts.clock_levels.$$corner.rpt 2>&1 || exit 1; \
	  grep '^clock levels: ' $(LP_TRIAL_DIR)/reports/cts.clock_levels.$$corner.rpt; \
	done
endif
