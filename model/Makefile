# Protocol models and testbench cases

BUILD := $(abspath ../build/model)
THREADS := 4
TIME_LIMIT := 300
PYTHON ?= python3

PASSING := ring_protocol rmw_pipeline
FAILING := rmw_original rmw_two_history rmw_three_cycle_spacing rmw_no_slot_forward \
           rmw_no_waited_stall ring_short_reset ring_no_resync

rmw_original_MESSAGE := slot write register must hold two writes
rmw_two_history_MESSAGE := read at cycle 4 does not see the latest combined value
rmw_three_cycle_spacing_MESSAGE := read at cycle 4 does not see the latest combined value
rmw_no_slot_forward_MESSAGE := read at cycle 4 does not see the latest combined value
rmw_no_waited_stall_MESSAGE := write waits twice
ring_short_reset_MESSAGE := unexpected acknowledge at the ring side
ring_no_resync_MESSAGE := the tail of a frame cut by a ring reset was taken as a command

.PHONY: model cases test $(PASSING:%=pass-%) $(FAILING:%=fail-%)
.SECONDARY:

model: $(PASSING:%=pass-%) $(FAILING:%=fail-%)

$(BUILD):
	mkdir -p $@

# Models as written
$(BUILD)/%.m: murphi/%.m | $(BUILD)
	cp $< $@

# Variants without one rule
$(BUILD)/rmw_original.m: murphi/rmw_pipeline.m | $(BUILD)
	sed 's/EXTRA_STALL: true/EXTRA_STALL: false/' $< > $@

$(BUILD)/rmw_two_history.m: murphi/rmw_pipeline.m | $(BUILD)
	sed 's/HISTORY: 3;/HISTORY: 2;/' $< > $@

$(BUILD)/rmw_three_cycle_spacing.m: murphi/rmw_pipeline.m | $(BUILD)
	sed 's/for age := 0 to 2 do/for age := 0 to 1 do/' $< > $@

$(BUILD)/rmw_no_slot_forward.m: murphi/rmw_pipeline.m | $(BUILD)
	sed 's/if slot\[watch_bank\].full & slot\[watch_bank\].watched then/if false then/' $< > $@

$(BUILD)/rmw_no_waited_stall.m: murphi/rmw_pipeline.m | $(BUILD)
	sed 's/if slot\[bank\].full & !slot\[bank\].waited & reads_bank(stage\[0\], bank) then/if false then/' $< > $@

$(BUILD)/ring_short_reset.m: murphi/ring_protocol.m | $(BUILD)
	sed 's/MIN_RESET_LENGTH: true/MIN_RESET_LENGTH: false/' $< > $@

$(BUILD)/ring_no_resync.m: murphi/ring_protocol.m | $(BUILD)
	sed 's/RESYNC_AFTER_RESET: true/RESYNC_AFTER_RESET: false/' $< > $@

# Verifiers, the variants on one thread so that the same shortest trace comes back
$(FAILING:%=$(BUILD)/%.c): THREADS := 1

$(BUILD)/%.c: $(BUILD)/%.m
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Checks
$(PASSING:%=pass-%): pass-%: $(BUILD)/%.verifier
	@echo "model $*: checking"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -h "states, " $(BUILD)/$*.log | tail -1; \
	echo "model $*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q "No error found" $(BUILD)/$*.log
	@echo "model $*: PASS"

$(FAILING:%=fail-%): fail-%: $(BUILD)/%.verifier
	@echo "model $*: expecting the counterexample \"$($*_MESSAGE)\""
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -h -E "^(Startstate|Rule) " $(BUILD)/$*.log; \
	grep -h "states, " $(BUILD)/$*.log | tail -1; \
	echo "model $*: exit $$status"; \
	test $$status -eq 1 && grep -q "$($*_MESSAGE)" $(BUILD)/$*.log
	@echo "model $*: counterexample found as expected"

# Testbench cases and model tests
cases:
	$(PYTHON) ../tests/cases/make_cases.py

test:
	$(PYTHON) -m pytest -p no:cacheprovider -v test_model.py
