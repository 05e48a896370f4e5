# Release 1.2: patched copy of release 1.1's sources

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_CONFIG := signoff/galax_harq_eco.toml
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch)
ECO_SOURCES := design.json $(wildcard rtl/*.sv tb/*.sv tb/*.rst tb/models/*.sv tests/cases/* model/*.py model/*.rst model/Makefile)

.PHONY: eco-copy eco-bench eco-bench-ci eco-model-test eco-synth

eco-copy: $(ECO_SRC)/design.json

# Copy the sources, apply the patches and regenerate the cases from the patched model
$(ECO_SRC)/design.json: $(ECO_PATCHES) eco/make_copy.py $(ECO_SOURCES)
	python3 eco/make_copy.py --out $(ECO_SRC) $(ECO_PATCHES)

# Function checks of the patched copy
eco-bench: eco-copy
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco-bench

# The patched copy's lock, design and bench, as CI runs them
eco-bench-ci: eco-copy
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco-bench-ci

eco-model-test: eco-copy
	python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/model

# Synthesis of the patched RTL, the reference of the routed ECO netlist's equivalence
eco-synth: eco-copy
	$(MAKE) synth BUILD=$(ECO_BUILD) DESIGN=$(ECO_SRC)/design.json
