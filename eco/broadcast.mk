# Release 1.4: ring broadcast, patched on top of release 1.2's copy

BROADCAST_BUILD := $(BUILD)/broadcast
BROADCAST_SRC := $(BROADCAST_BUILD)/src
BROADCAST_CONFIG := signoff/galax_harq_broadcast.toml
BROADCAST_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch \
                     eco/broadcast/rtl.patch eco/broadcast/model.patch eco/broadcast/tb.patch
BROADCAST_SOURCES := design.json $(wildcard rtl/*.sv tb/*.sv tb/*.rst tb/models/*.sv tests/cases/* model/*.py model/*.rst model/Makefile)

.PHONY: broadcast-copy broadcast-bench broadcast-bench-ci broadcast-model-test broadcast-synth

broadcast-copy: $(BROADCAST_SRC)/design.json

# Copy the sources, apply release 1.2's patches and then the broadcast patches, and regenerate the cases
$(BROADCAST_SRC)/design.json: $(BROADCAST_PATCHES) eco/make_copy.py $(BROADCAST_SOURCES)
	python3 eco/make_copy.py --out $(BROADCAST_SRC) $(BROADCAST_PATCHES)

# Function checks of the patched copy
broadcast-bench: broadcast-copy
	signoff run $(BROADCAST_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/broadcast-bench

# The patched copy's lock, design and bench, as CI runs them
broadcast-bench-ci: broadcast-copy
	signoff run $(BROADCAST_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/broadcast-bench-ci

broadcast-model-test: broadcast-copy
	python3 -m pytest -q -p no:cacheprovider $(BROADCAST_SRC)/model

# Synthesis of the patched RTL, the reference of the metal-only change's equivalence
broadcast-synth: broadcast-copy
	$(MAKE) synth BUILD=$(BROADCAST_BUILD) DESIGN=$(BROADCAST_SRC)/design.json
