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

else ifneq ($(DERIV),)
$(error DERIV=$(DERIV): the only derivative is sq)
endif
