# Synthesis and its equivalence check

SYNTH_DIR := $(BUILD)/synth
SYNTH_THREADS ?= 8
SYNTH_SDC := constraints/galax_harq_func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/galax_harq.v
DESIGN ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc)
SENSOR_VIEWS := views/pvt_sensor.lef views/pvt_sensor_slow.lib

.PHONY: synth synth-equiv synth-early place-equiv final-equiv eco-proof eco-proof-wrong

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/reports/slvt_share.txt

# Redo synthesis when the content of its inputs or its settings change, whatever the file dates say
SYNTH_INPUTS := $(RTL_FILES) $(CONSTRAINTS) $(SENSOR_VIEWS) tools/synth.tcl $(DESIGN)
SYNTH_SETTINGS = $(SYNTH_THREADS) $(SYNTH_SDC) $(shell $(SYNTH) --version 2>&1 | head -1)

$(SYNTH_DIR)/synth.inputs: $(SYNTH_INPUTS) synth-force
	@mkdir -p $(SYNTH_DIR)
	@md5sum $(SYNTH_INPUTS) > $@.new
	@echo "settings $(SYNTH_SETTINGS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis: inputs changed"; fi

.PHONY: synth-force
synth-force:
.PRECIOUS: $(SYNTH_DIR)/synth.inputs

# netlist at the slow corner
$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.inputs
	@echo "=== synthesis of galax_harq"
	@mkdir -p $(SYNTH_DIR)
	set -o pipefail; $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) $(SYNTH_SDC) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	cp $(CONSTRAINTS) $(SYNTH_DIR)/

# Vt mix of the netlist
$(SYNTH_DIR)/reports/slvt_share.txt: $(SYNTH_NETLIST) flow/checks/slvt_share.py
	set -o pipefail; python3 flow/checks/slvt_share.py $< | tee $@.partial
	mv $@.partial $@

# netlist equal to the RTL
synth-equiv: $(SYNTH_NETLIST)
	@echo "=== equivalence of the synthesized netlist with the RTL"
	python3 tools/eqcheck_job.py --netlist $(SYNTH_NETLIST) --stages $(SYNTH_DIR)/stages \
	    --out $(SYNTH_DIR)/equiv --threads $(SYNTH_THREADS) $(RTL_FILES)
	cd $$(realpath $(SYNTH_DIR)/equiv) && $(EQUIV) --config job.yaml

# constraints on the synthesized netlist, before layout
synth-early: $(SYNTH_NETLIST)
	signoff run $(CONFIG) --early $(SYNTH_NETLIST) --out $(SYNTH_DIR)/early

# Placed netlist with scan equal to the RTL, scan held off: synthesized netlist against the RTL, then the
# placed netlist against the synthesized one register by register. A direct proof found no register relation.
place-equiv: $(BUILD)/layout/detail_place.v synth-equiv
	@echo "=== equivalence of the placed netlist with the synthesized netlist"
	python3 tools/eqcheck_job.py --scan --golden $(SYNTH_NETLIST) --netlist $(BUILD)/layout/detail_place.v \
	    --out $(BUILD)/layout/equiv --threads $(SYNTH_THREADS) $(RTL_FILES)
	cd $$(realpath $(BUILD)/layout/equiv) && $(EQUIV) --config job.yaml

# Routed netlist, with the chains restitched by clock leaf, the tree and the repairs, equal to the synthesized netlist
# with scan held off
EQUIV_LAYOUT_DIR = $(or $(LAYOUT_DIR),$(BUILD)/layout)
final-equiv: synth-equiv
	@echo "=== equivalence of the routed netlist with the synthesized netlist"
	test -f $(EQUIV_LAYOUT_DIR)/final.v
	python3 tools/eqcheck_job.py --scan --cloned-gates --golden $(SYNTH_NETLIST) --netlist $(EQUIV_LAYOUT_DIR)/final.v \
	    --out $(EQUIV_LAYOUT_DIR)/equiv_final --threads $(SYNTH_THREADS) $(RTL_FILES)
	cd $$(realpath $(EQUIV_LAYOUT_DIR)/equiv_final) && $(EQUIV) --config job.yaml

# Release 1.2: the ECO netlist equal to release 1.1's routed netlist with the patch's erase input inactive. The flag's
# flop has only an inverted output, so the erase input is active low and is held at 1. No input is held and the scan
# outputs are compared, so the chains are proved unchanged too.
ECO_ERASE_PIN := eco_erase_select/B
eco-proof:
	@echo "=== equivalence of the ECO netlist with release 1.1's routed netlist, erase input held inactive"
	test -f $(EQUIV_LAYOUT_DIR)/final.v && test -f $(EQUIV_LAYOUT_DIR)/eco_erasure.v
	python3 tools/eqcheck_job.py --free-scan --tie $(ECO_ERASE_PIN)=1 --golden $(EQUIV_LAYOUT_DIR)/final.v \
	    --netlist $(EQUIV_LAYOUT_DIR)/eco_erasure.v --out $(EQUIV_LAYOUT_DIR)/equiv_eco --threads $(SYNTH_THREADS)
	cd $$(realpath $(EQUIV_LAYOUT_DIR)/equiv_eco) && $(EQUIV) --config job.yaml

# The same proof on a wrong patch, whose gate takes the select flop's inverted output past the inverter, must find the
# difference. A scan input left on the patched select differs only while the erase input is active, so the scan shift
# simulation of the ECO netlist, and not this proof, covers that fault.
ECO_SELECT_NET := _01086_
eco-proof-wrong:
	@echo "=== equivalence of a wrong patch, expected to fail"
	python3 tools/eqcheck_job.py --free-scan --tie $(ECO_ERASE_PIN)=1 --rewire 'eco_erase_select/A=$(ECO_SELECT_NET)' \
	    --golden $(EQUIV_LAYOUT_DIR)/final.v --netlist $(EQUIV_LAYOUT_DIR)/eco_erasure.v \
	    --out $(EQUIV_LAYOUT_DIR)/equiv_eco_wrong --threads $(SYNTH_THREADS)
	cd $$(realpath $(EQUIV_LAYOUT_DIR)/equiv_eco_wrong) && { $(EQUIV) --config job.yaml; echo $$? > exit_code; }
	@code=$$(cat $(EQUIV_LAYOUT_DIR)/equiv_eco_wrong/exit_code); \
	if [ "$$code" = 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_LAYOUT_DIR)/equiv_eco_wrong/eqcheck.log; then \
	  echo "eco-proof-wrong: the wrong patch was found (exit 1, NOT-EQUIVALENT)"; \
	else \
	  echo "eco-proof-wrong: exit $$code without a NOT-EQUIVALENT verdict, so the proof did not find the wrong patch"; exit 1; \
	fi
