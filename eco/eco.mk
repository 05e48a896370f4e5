# Patched copies of release 1.1's sources: release 1.2's and release 1.4's

COPY_SOURCES := design.json $(wildcard rtl/*.sv tb/*.sv tb/*.rst tb/models/*.sv tests/cases/* model/*.py model/*.rst model/Makefile)

# Rules of one copy: $(1) the target prefix, $(2) the build folder, $(3) the sign-off configuration, $(4) the patches
define patched_copy
.PHONY: $(1)-copy $(1)-bench $(1)-bench-ci $(1)-model-test $(1)-synth

$(1)-copy: $(2)/src/design.json

# Copy the sources, apply the patches in order and regenerate the cases from the patched model
$(2)/src/design.json: $(4) eco/make_copy.py $$(COPY_SOURCES)
	python3 eco/make_copy.py --out $(2)/src $(4)

# Function checks of the patched copy
$(1)-bench: $(1)-copy
	signoff run $(3) --only lock,design,bench,coverage,mutants --out $$(BUILD)/signoff/$(1)-bench

# The patched copy's lock, design and bench, as CI runs them
$(1)-bench-ci: $(1)-copy
	signoff run $(3) --only lock,design,bench --out $$(BUILD)/signoff/$(1)-bench-ci

$(1)-model-test: $(1)-copy
	python3 -m pytest -q -p no:cacheprovider $(2)/src/model

# Synthesis of the patched RTL, the reference of the routed netlist's equivalence
$(1)-synth: $(1)-copy
	$$(MAKE) synth BUILD=$(2) DESIGN=$(2)/src/design.json
endef

# Release 1.2: an uncorrectable stored word is an erasure
ECO_CONFIG := signoff/galax_harq_eco.toml
$(eval $(call patched_copy,eco,$(BUILD)/eco,$(ECO_CONFIG),eco/rtl.patch eco/model.patch eco/tb.patch))

# Release 1.4: the ring broadcast, on top of release 1.2's patches
BROADCAST_CONFIG := signoff/galax_harq_broadcast.toml
$(eval $(call patched_copy,broadcast,$(BUILD)/broadcast,$(BROADCAST_CONFIG),eco/rtl.patch eco/model.patch eco/tb.patch \
  eco/broadcast/rtl.patch eco/broadcast/model.patch eco/broadcast/tb.patch))

# Release 1.7: the low-power version, release 1.4's copy with a clock gate at each SRAM clock pin, and the check of
# the read-modify-write loop at the macro pins bound beside the locked bench
LP_CONFIG := signoff/galax_harq_lp.toml
LP_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch eco/broadcast/rtl.patch eco/broadcast/model.patch \
  eco/broadcast/tb.patch eco/lp/rtl.patch $(wildcard eco/lp/bench.patch)
$(eval $(call patched_copy,lp,$(BASE_BUILD)/lp,$(LP_CONFIG),$(LP_PATCHES)))
