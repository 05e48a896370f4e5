# Galax-HARQ build

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
CONFIG := signoff/galax_harq.toml

include flow/grade.mk
include flow/derivative.mk

include tools/tools.mk
-include tools/synth.mk
-include flow/flow.mk
-include flow/checks/checks.mk
-include flow/pictures.mk
-include eco/eco.mk
-include flow/spares/spares.mk
-include flow/metal/metal.mk
-include flow/checks/timers.mk
-include flow/checks/judge.mk

.PHONY: help model cases model-test bench signoff grade-release sq-release ci

# Flags of every sign-off run that make signoff starts: the release bars as well
SIGNOFF_FLAGS ?= --release

help:
	@echo "make model        protocol models (Murphi), outside CI"
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make model-test   reference model tests"
	@echo "make bench        sign-off function checks on the RTL (lock, design, bench, coverage, mutants)"
	@echo "make synth        synthesis"
	@echo "make place        floorplan, grid, scan and placement"
	@echo "make final        clock tree, routing, fill and GDS"
	@echo "make views        hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC"
	@echo "make clock-levels clk tree by level and sink group, SRAM clock lead, before repair and as routed"
	@echo "make hold-paths   hold paths by class on the clock tree, before and after the scan restitch"
	@echo "make final-equiv  routed netlist equal to the synthesized one, scan held off"
	@echo "make views-check  load every hand-off view; views-compare SIGNOFF_RUN=DIR holds the timing views to a run"
	@echo "make eco-copy     release 1.2: patched copy of the sources (eco-bench, eco-synth on it)"
	@echo "make eco-erasure  release 1.2: the erasure ECO on release 1.1's routed layout"
	@echo "make eco-proof    release 1.2: ECO netlist equal to release 1.1's with the erase input inactive"
	@echo "make spares-plan  release 1.3: the spare groups, cells and tie nets, stated before the stage runs"
	@echo "make spares       release 1.3: spare cell groups on release 1.2's routed layout"
	@echo "make broadcast-plan  release 1.4: the metal-only change's spares, nets and wiring, stated before the stages run"
	@echo "make broadcast    release 1.4: the ring broadcast by metal-only change on release 1.3's spare layout"
	@echo "make GRADE=1g25 TARGET  the same targets on the 1.25 GHz speed grade, under build/1g25"
	@echo "make grade-release     release 1.5: the grade from synthesis to views, its sign-off, own checks and views checks"
	@echo "make DERIV=sq TARGET   the same targets on the square-slot derivative, under build/sq"
	@echo "make sq-release        release 1.6: the derivative from placement to views, its sign-off, own checks and views checks"
	@echo "make DERIV=lp TARGET   the same targets on the low-power version, under build/lp"
	@echo "make lp-release        release 1.7: the low-power version from its copy to views, its sign-off, own checks and views checks"
	@echo "make signoff      releases 1.1 to 1.5, the derivative and the low-power version from a clean checkout, with their sign-off runs and own checks"

# models
model:
	$(MAKE) -C model model

cases:
	$(MAKE) -C model cases

model-test:
	python3 -m pytest -q model

# function checks on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# Whole sign-off of releases 1.1, 1.2 and 1.3 from a clean build. Release 1.1: synthesis, layout, views and their load
# check, the routed netlist's equivalence. Release 1.2: the patched copy, its synthesis, the ECO on release 1.1's
# layout and its views. Then the sign-off command on both, the project's own checks of both, the timing views against
# each sign-off run, and the two releases' views side by side. Release 1.3: the spares on release 1.2's layout, its
# views and spare list, its sign-off, own checks and views against release 1.2's. Release 1.4: the broadcast copy and
# its synthesis, the metal-only change on release 1.3's layout, its views, sign-off, own checks and views against
# release 1.3's.
ECO_VIEWS := VIEW_STAGE=eco_erasure VIEW_DIR=$(BUILD)/eco/views VIEW_CHECK_DIR=$(BUILD)/checks/eco-views
SPARE_VIEWS := VIEW_STAGE=spares VIEW_DIR=$(BUILD)/spares/views VIEW_CHECK_DIR=$(BUILD)/checks/spare-views
SPARE_CONFIG := signoff/galax_harq_spares.toml
BROADCAST_VIEWS := VIEW_STAGE=broadcast VIEW_DIR=$(BUILD)/broadcast/views VIEW_CHECK_DIR=$(BUILD)/checks/broadcast-views \
                   SPARE_STAGE=broadcast
signoff:
	$(MAKE) synth
	$(MAKE) final views clock-check clock-levels final-picture hold-paths hold-buffers
	$(MAKE) final-equiv views-check
	$(MAKE) eco-copy eco-synth
	$(MAKE) eco-erasure
	$(MAKE) views views-check $(ECO_VIEWS)
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/galax_harq
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/galax_harq_eco
	$(MAKE) own-checks SIGNOFF_RUN=$(BUILD)/signoff/galax_harq
	$(MAKE) eco-own-checks
	$(MAKE) views-compare SIGNOFF_RUN=$(BUILD)/signoff/galax_harq
	$(MAKE) views-compare SIGNOFF_RUN=$(BUILD)/signoff/galax_harq_eco $(ECO_VIEWS)
	$(MAKE) views-diff
	$(MAKE) spares
	$(MAKE) views views-check spare-list $(SPARE_VIEWS)
	signoff run $(SPARE_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/galax_harq_spares
	$(MAKE) spare-own-checks
	$(MAKE) views-compare SIGNOFF_RUN=$(BUILD)/signoff/galax_harq_spares $(SPARE_VIEWS)
	$(MAKE) views-diff VIEWS_DIFF_BASE=$(BUILD)/eco/views VIEWS_DIFF_NEW=$(BUILD)/spares/views VIEWS_DIFF_NAME=spare_views_diff
	$(MAKE) broadcast-copy broadcast-synth
	$(MAKE) broadcast-plan broadcast
	$(MAKE) views views-check spare-list $(BROADCAST_VIEWS)
	signoff run $(BROADCAST_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/galax_harq_broadcast
	$(MAKE) broadcast-own-checks
	$(MAKE) broadcast-windows SIGNOFF_RUN=$(BUILD)/signoff/galax_harq_broadcast
	$(MAKE) views-compare SIGNOFF_RUN=$(BUILD)/signoff/galax_harq_broadcast $(BROADCAST_VIEWS)
	$(MAKE) views-diff VIEWS_DIFF_BASE=$(BUILD)/spares/views VIEWS_DIFF_NEW=$(BUILD)/broadcast/views VIEWS_DIFF_NAME=broadcast_views_diff
	$(MAKE) grade-release
	$(MAKE) sq-release
	$(MAKE) lp-release

# Release 1.5: the 1.25 GHz grade from release 1.4's patched copy, which the release 1.4 steps above make. The timers
# are compared on the global-routed and final layouts. The views take the sign-off run's extraction and are compared
# with release 1.4's.
grade-release:
	$(MAKE) GRADE=1g25 synth synth-equiv
	$(MAKE) GRADE=1g25 final clock-levels final-picture hold-buffers
	$(MAKE) GRADE=1g25 final-equiv
	$(MAKE) GRADE=1g25 judge JUDGE_STAGE=global_route
	$(MAKE) GRADE=1g25 grade-design
	signoff run signoff/galax_harq_1g25.toml $(SIGNOFF_FLAGS) --out build/1g25/signoff/galax_harq_1g25
	$(MAKE) GRADE=1g25 judge JUDGE_STAGE=final
	$(MAKE) GRADE=1g25 views views-check spare-list
	$(MAKE) GRADE=1g25 grade-own-checks
	$(MAKE) GRADE=1g25 views-compare views-grade views-grade-bad

# Release 1.6: the square-slot derivative from release 1.4's synthesized netlist, which the release 1.4 steps above
# make. The floorplan is checked before placement, and the classes are judged in sign-off's timer at placement, global
# route and final. The views take the sign-off run's extraction and are compared with release 1.4's.
sq-release:
	$(MAKE) DERIV=sq synth
	$(MAKE) DERIV=sq place
	$(MAKE) DERIV=sq floorplan-sq floorplan-sq-bad
	$(MAKE) DERIV=sq build/sq/layout/place_repair.odb
	$(MAKE) DERIV=sq judge JUDGE_STAGE=place_repair
	$(MAKE) DERIV=sq final clock-levels final-picture hold-buffers
	$(MAKE) DERIV=sq final-equiv
	$(MAKE) DERIV=sq judge JUDGE_STAGE=global_route
	signoff run signoff/galax_harq_sq.toml $(SIGNOFF_FLAGS) --out build/sq/signoff/galax_harq_sq
	$(MAKE) DERIV=sq judge JUDGE_STAGE=final
	$(MAKE) DERIV=sq views views-check spare-list
	$(MAKE) DERIV=sq derivative-own-checks
	$(MAKE) DERIV=sq views-compare views-derivative views-derivative-bad

# Release 1.7: the low-power version from its own copy and synthesis. The classes are judged in sign-off's timer at
# placement, on the trial tree, at global route and at final; the trial tree sets the spare targets. The views take
# the sign-off run's extraction and are compared with release 1.4's, whose slot it keeps.
lp-release:
	$(MAKE) DERIV=lp lp-copy
	$(MAKE) DERIV=lp synth synth-equiv
	$(MAKE) DERIV=lp build/lp/layout/place_repair.odb
	$(MAKE) DERIV=lp floorplan-compare floorplan-compare-bad
	$(MAKE) DERIV=lp judge JUDGE_STAGE=place_repair
	$(MAKE) DERIV=lp lp-tree-trial lp-tree-trial-repair lp-tree-trial-levels
	$(MAKE) DERIV=lp spares-class-slack spares-class-slack-bad
	$(MAKE) DERIV=lp final clock-levels final-picture hold-buffers
	$(MAKE) DERIV=lp final-equiv
	$(MAKE) DERIV=lp judge JUDGE_STAGE=global_route
	signoff run signoff/galax_harq_lp.toml $(SIGNOFF_FLAGS) --out build/lp/signoff/galax_harq_lp
	$(MAKE) DERIV=lp judge JUDGE_STAGE=final
	$(MAKE) DERIV=lp views views-check spare-list
	$(MAKE) DERIV=lp lp-own-checks
	$(MAKE) DERIV=lp views-compare views-grade views-grade-bad

# Continuous integration, as the CI machine runs it
ci:
	bash .ci/run
