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

# Release 1.4: the ring broadcast on top of release 1.2's patches, and table port checks that leave a refused
# allocation out, since a refusal reads and writes no table
BROADCAST_CONFIG := signoff/galax_harq_broadcast.toml
BROADCAST_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch eco/broadcast/rtl.patch eco/broadcast/model.patch \
  eco/broadcast/tb.patch eco/table_port/rtl.patch
$(eval $(call patched_copy,broadcast,$(BUILD)/broadcast,$(BROADCAST_CONFIG),$(BROADCAST_PATCHES)))

# Release 1.7: the low-power version, release 1.4's copy with a clock gate at each SRAM clock pin, and the check of
# the read-modify-write loop at the macro pins bound beside the locked bench
LP_CONFIG := signoff/galax_harq_lp.toml
LP_PATCHES := $(BROADCAST_PATCHES) eco/lp/rtl.patch
$(eval $(call patched_copy,lp,$(BASE_BUILD)/lp,$(LP_CONFIG),$(LP_PATCHES)))

# Loop and idle clock checks of the low-power version at the macro pins
#
# The sign-off design check takes a bind in a bench file for reaching inside the design, so eco/lp/loop_check.sv is
# no bench file of the copy. tools/bench_check.py builds the copy's bench with it in the simulator and runs it from a
# fresh copy under build/lp/checks. lp-loop-check runs every bench run on the RTL and on the final netlist, and passes
# when every run passes, the idle check counted edges in each and the loop check counted write-backs. The two bad
# targets plant one fault each on the RTL and pass only when the check names it.
LOOP_CHECK := eco/lp/loop_check.sv
LOOP_CHECK_NETLIST := $(BASE_BUILD)/lp/layout/final.v
LOOP_CHECK_DIR := $(BASE_BUILD)/lp/checks/loop-check
LOOP_CHECK_BAD_DIR := $(BASE_BUILD)/lp/checks/loop-check-bad
IDLE_CHECK_BAD_DIR := $(BASE_BUILD)/lp/checks/idle-check-bad
LOOP_CHECK_FAULT := eco/lp/faults/late_write_back.patch
IDLE_CHECK_FAULT := eco/lp/faults/table_always_clocked.patch
BENCH_CHECK = python3 tools/bench_check.py --simulator $(SIM) --threads 4 --extra $(LOOP_CHECK)

# Copy the sources with LP_PATCHES into $(1) and plant $(2) if given
define loop_check_copy
	rm -rf $(1) && mkdir -p $(1)
	python3 eco/make_copy.py --out $(1)/src $(LP_PATCHES) > $(1)/copy.log
	$(if $(2),patch -p4 --forward --batch --no-backup-if-mismatch -r - -d $(1)/src -i $(CURDIR)/$(2) > $(1)/fault.log \
	  && cat $(1)/fault.log && ! grep -q 'offset\|fuzz' $(1)/fault.log)
endef

.PHONY: lp-loop-check lp-loop-check-bad lp-idle-check-bad

# The netlist runs hold the scan inputs low, as the sign-off configuration holds the inserted ports. The reset sweep
# sends no beat out and so checks no write-back.
lp-loop-check: $(LP_PATCHES) $(LOOP_CHECK)
	$(call loop_check_copy,$(LOOP_CHECK_DIR))
	$(BENCH_CHECK) --design $(LOOP_CHECK_DIR)/src/design.json --out $(LOOP_CHECK_DIR)/rtl \
	  --expect 'idle check: [0-9]+ macro clock edges out of reset checked' \
	  --expect-some 'loop check: [0-9]+ bank write-backs checked'
	$(BENCH_CHECK) --design $(LOOP_CHECK_DIR)/src/design.json --out $(LOOP_CHECK_DIR)/netlist \
	  --netlist $(LOOP_CHECK_NETLIST) --hold scan_en=0 --hold scan_mode=0 --hold scan_in=0 \
	  --expect 'idle check: [0-9]+ macro clock edges out of reset checked' \
	  --expect-some 'loop check: [0-9]+ bank write-backs checked'
	@echo "loop check: PASS on the RTL and on $(LOOP_CHECK_NETLIST)"

# The fault holds writes only where no read of their row follows soon, which the workload's long codeblocks give.
# The RTL loop assertions fail on it as well.
lp-loop-check-bad: $(LP_PATCHES) $(LOOP_CHECK) $(LOOP_CHECK_FAULT)
	$(call loop_check_copy,$(LOOP_CHECK_BAD_DIR),$(LOOP_CHECK_FAULT))
	$(BENCH_CHECK) --design $(LOOP_CHECK_BAD_DIR)/src/design.json --out $(LOOP_CHECK_BAD_DIR)/rtl --fault \
	  --run '+test=workload' \
	  --expect 'loop check: bank [0-9]+ row [0-9]+ written back [0-9]+ clk cycles after its read, limit 9' \
	  --expect 'loop check: [1-9][0-9]* of [0-9]+ bank write-backs late'
	@echo "loop check bad input: PASS, the late write-back was found"

# The table clocked in every cycle keeps the function, so only the idle check can fail it
lp-idle-check-bad: $(LP_PATCHES) $(LOOP_CHECK) $(IDLE_CHECK_FAULT)
	$(call loop_check_copy,$(IDLE_CHECK_BAD_DIR),$(IDLE_CHECK_FAULT))
	$(BENCH_CHECK) --design $(IDLE_CHECK_BAD_DIR)/src/design.json --out $(IDLE_CHECK_BAD_DIR)/rtl --fault \
	  --run '+test=short' \
	  --expect 'idle check: table clocked while idle' \
	  --expect 'idle check: [1-9][0-9]* of [0-9]+ macro clock edges out of reset while idle' \
	  --show 'idle check: .* clocked [0-9]+ times while idle'
	@echo "idle check bad input: PASS, the idle table clock was found"

# Refused allocation check of release 1.4's copy and the low-power copy
#
# tests/refusal/refusal_tb.sv streams codeblocks of 16 words or more and sends an allocation that the table must
# refuse, one frame at each of 40 clk_ring offsets from the start of the stream, so that the refusal meets every
# cycle of the header sequence. It checks ALLOC_REFUSED, the entry and the reference count by ring reads, and every
# egress word and ingress beat. tools/refusal_check.py builds it with the copy's RTL and macro models in the
# simulator, with the design's assertions on. The bad target runs release 1.4's patches without the table port mend
# and passes only when the header unit's table port assertion fails.
REFUSAL_BENCH := tests/refusal/refusal_tb.sv
REFUSAL_CHECK = python3 tools/refusal_check.py --simulator $(SIM) --threads 4
REFUSAL_BAD_DIR := $(BASE_BUILD)/checks/refusal-check-bad
REFUSAL_BAD_PATCHES := $(filter-out eco/table_port/rtl.patch,$(BROADCAST_PATCHES))

.PHONY: refusal-check refusal-check-bad

refusal-check: $(BASE_BUILD)/broadcast/src/design.json $(BASE_BUILD)/lp/src/design.json $(REFUSAL_BENCH) \
  tools/refusal_check.py
	$(REFUSAL_CHECK) --design $(BASE_BUILD)/broadcast/src/design.json --out $(BASE_BUILD)/checks/refusal-check
	$(REFUSAL_CHECK) --design $(BASE_BUILD)/lp/src/design.json --out $(BASE_BUILD)/lp/checks/refusal-check
	@echo "refusal check: PASS on release 1.4's copy and on the low-power copy"

refusal-check-bad: $(REFUSAL_BAD_PATCHES) $(REFUSAL_BENCH) tools/refusal_check.py
	rm -rf $(REFUSAL_BAD_DIR) && mkdir -p $(REFUSAL_BAD_DIR)
	python3 eco/make_copy.py --out $(REFUSAL_BAD_DIR)/src $(REFUSAL_BAD_PATCHES) > $(REFUSAL_BAD_DIR)/copy.log
	$(REFUSAL_CHECK) --design $(REFUSAL_BAD_DIR)/src/design.json --out $(REFUSAL_BAD_DIR)/run --fault \
	  --expect 'header_unit\.sv:[0-9]+ \(check table port sharing\) failed'
	@echo "refusal check bad input: PASS, the header unit's table port assertion failed without the mend"
