# Speed grades. GRADE=1g25 builds the 1.25 GHz grade under build/1g25: release 1.4's function (the patched copy that
# release 1.4's equivalence uses) laid out afresh with clk at 800 ps in release 1.1's slot. Every target of the base
# flow then works on the grade's folder, for example 'make GRADE=1g25 place'. Without GRADE nothing here changes the
# base flow, so releases 1.1 to 1.4 rebuild as before.

BASE_BUILD := build

ifeq ($(GRADE),1g25)
override BUILD := $(BASE_BUILD)/1g25
override CONFIG := signoff/galax_harq_1g25.toml
override DESIGN := $(BASE_BUILD)/broadcast/src/design.json
override SYNTH_SDC := constraints/galax_harq_1g25_func.sdc

# Set the exported layout variables here, because a make above this one passes the base's values in the environment
LAYOUT_DIR := $(BUILD)/layout
NETLIST := $(BUILD)/synth/galax_harq.v
SDC := constraints/galax_harq_1g25_func.sdc
FUNC_SDC := constraints/galax_harq_1g25_func.sdc

# The grade repairs against a reading that agrees with sign-off, with a stated setup margin (tools/pnr_hooks_1g25.tcl)
override PNR_HOOKS := tools/pnr_hooks_1g25.tcl

# Spare groups are placed after the placement repair and before the clock tree, so that the main router routes them
CTS_START := spares_early
SCAN_SPARE := spare_*
SPARE_TARGETS := flow/spares/early_targets.json
SPARE_STAGE := final
SPARE_BASE :=
SPARE_VIEW_DIR = $(LAYOUT_DIR)/views
ECO_SPEF_DIR := $(BUILD)/signoff/galax_harq_1g25/parasitics
SIGNOFF_RUN := $(BUILD)/signoff/galax_harq_1g25

# The grade's views take sign-off's extraction, so that their timing and minimum period agree with sign-off's
VIEW_PARASITICS := $(SIGNOFF_RUN)/parasitics
CHECK_DESIGN := $(DESIGN)

# The grade's own design file: the patched copy's, naming the grade's functional constraints, which its sign-off
# configuration reads. Synthesis and layout read the same sources as before, so they stay as they were.
GRADE_DESIGN := $(BUILD)/design.json
.PHONY: grade-design
grade-design: $(GRADE_DESIGN)
$(GRADE_DESIGN): $(DESIGN) flow/design_file.py
	python3 flow/design_file.py --design $(DESIGN) --sdc $(FUNC_SDC) --out $@
layout-early synth-early: $(GRADE_DESIGN)

else ifneq ($(GRADE),)
$(error GRADE=$(GRADE): the only grade is 1g25)
endif
