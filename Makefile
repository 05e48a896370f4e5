# Galax-HARQ build

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
CONFIG := signoff/galax_harq.toml

include tools/tools.mk
-include tools/synth.mk
-include flow/flow.mk
-include flow/checks/checks.mk
-include flow/pictures.mk
-include eco/eco.mk

.PHONY: help model cases model-test bench signoff ci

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
	@echo "make signoff      everything from a clean checkout, then the sign-off run"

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

# Whole sign-off from a clean build: synthesis, layout, views and their load check, the routed netlist's equivalence,
# the sign-off command, the project's own checks and the timing views against the sign-off run
signoff:
	$(MAKE) synth
	$(MAKE) final views clock-check clock-levels final-picture hold-paths hold-buffers
	$(MAKE) final-equiv views-check
	signoff run $(CONFIG) --out $(BUILD)/signoff/galax_harq
	$(MAKE) own-checks SIGNOFF_RUN=$(BUILD)/signoff/galax_harq
	$(MAKE) views-compare SIGNOFF_RUN=$(BUILD)/signoff/galax_harq

# Continuous integration, as the CI machine runs it
ci:
	bash .ci/run
