# Release 1.4: the ring broadcast, by metal-only change on release 1.3's spare layout

METAL_PATCH := flow/metal/broadcast.json
METAL_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
METAL_SCRIPTS := flow/metal/plan.py flow/metal/wiring.py flow/spares/def_file.py
METAL_STAGE_INPUTS := $(METAL_SCRIPTS) $(STAGE_DIR)/eco_steps.tcl

broadcast_route_inputs := $(LAYOUT_DIR)/broadcast_plan.json $(LAYOUT_DIR)/broadcast_pruned.def flow/spares/held_def.py \
                          $(METAL_STAGE_INPUTS) $(LATE_INPUTS)
broadcast_inputs := $(LAYOUT_DIR)/broadcast_route.odb $(LAYOUT_DIR)/broadcast_plan.json $(LAYOUT_DIR)/spares.def \
                    flow/spares/routing_diff.py $(METAL_STAGE_INPUTS) $(SDC) $(LATE_INPUTS)

.PHONY: broadcast broadcast-plan broadcast-plan-joined-bad broadcast-windows
.SECONDARY: $(foreach stage,broadcast_route broadcast,$(LAYOUT_DIR)/$(stage).odb $(LAYOUT_DIR)/$(stage).def)

broadcast: $(LAYOUT_DIR)/broadcast.def $(LAYOUT_DIR)/broadcast.gds $(LAYOUT_DIR)/broadcast.v

# The plan states the spares, each net's pins and wiring kept, added and removed, before the stages run
broadcast-plan: $(LAYOUT_DIR)/broadcast_plan.json
	@cat $(LAYOUT_DIR)/broadcast_plan.txt

$(HASH_DIR)/broadcast_plan.inputs: $(METAL_PATCH) $(METAL_SCRIPTS) $(LAYOUT_DIR)/spares.def layout-force | $(HASH_DIR)
	@md5sum $(METAL_PATCH) $(METAL_SCRIPTS) $(LAYOUT_DIR)/spares.def > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: inputs of broadcast_plan changed"; fi

$(LAYOUT_DIR)/broadcast_plan.json $(LAYOUT_DIR)/broadcast_pruned.def &: $(HASH_DIR)/broadcast_plan.inputs | $(LOG_DIR)
	set -o pipefail; { python3 flow/metal/plan.py plan --def $(LAYOUT_DIR)/spares.def --patch $(METAL_PATCH) --lef $(METAL_CELL_LEFS) \
	    --json $(LAYOUT_DIR)/broadcast_plan.json --text $(LAYOUT_DIR)/broadcast_plan.txt && \
	  python3 flow/metal/plan.py pruned --def $(LAYOUT_DIR)/spares.def --json $(LAYOUT_DIR)/broadcast_plan.json \
	    --route-nets $(LAYOUT_DIR)/broadcast.route_nets --out $(LAYOUT_DIR)/broadcast_pruned.def; } 2>&1 \
	  | tee $(LOG_DIR)/broadcast_plan.log

# Bad input for the plan's check that each net still joins its remaining pins: a copy of the base without the M2 wire
# of _23460_ from _50050_/Y to _50051_/B, the net that _61084_/C leaves. The patch copy names the copy's md5, so the
# plan gets past its base check. It must end with exit code 1 on that net's FAIL line. No layout file is named as a
# prerequisite, so that make never rebuilds the layout for this target.
METAL_BAD_DIR = $(BUILD)/checks/broadcast-plan-bad
METAL_BAD_DEF = $(METAL_BAD_DIR)/spares_cut.def
METAL_BAD_LOG = $(METAL_BAD_DIR)/broadcast_plan.log
METAL_BAD_NET := _23460_
METAL_BAD_PIN := _61084_/C
METAL_BAD_WIRE := NEW M2 ( 196209 244269 ) ( 196641 \* )
broadcast-plan-joined-bad:
	mkdir -p $(METAL_BAD_DIR)
	sed '/^ *- $(METAL_BAD_NET) /,/;$$/{/^ *$(METAL_BAD_WIRE)$$/d}' $(LAYOUT_DIR)/spares.def > $(METAL_BAD_DEF)
	@if [ $$(( $$(wc -l < $(LAYOUT_DIR)/spares.def) - $$(wc -l < $(METAL_BAD_DEF)) )) -ne 1 ]; then \
	  echo "broadcast plan bad: FAIL the copy does not lack exactly one line of $(METAL_BAD_NET)"; exit 1; fi
	python3 -c "import hashlib, json, sys; patch = json.load(open(sys.argv[1])); \
	  patch['base_md5'] = hashlib.md5(open(sys.argv[2], 'rb').read()).hexdigest(); \
	  open(sys.argv[3], 'w').write(json.dumps(patch, indent=2) + '\n')" $(METAL_PATCH) $(METAL_BAD_DEF) $(METAL_BAD_DIR)/broadcast.json
	python3 flow/metal/plan.py plan --def $(METAL_BAD_DEF) --patch $(METAL_BAD_DIR)/broadcast.json --lef $(METAL_CELL_LEFS) \
	  --json $(METAL_BAD_DIR)/broadcast_plan.json --text $(METAL_BAD_DIR)/broadcast_plan.txt > $(METAL_BAD_LOG) 2>&1; \
	status=$$?; \
	cat $(METAL_BAD_LOG); \
	if [ $$status -ne 1 ]; then echo "broadcast plan bad: FAIL the plan ended with exit code $$status, not 1"; exit 1; fi; \
	if ! grep -qxF "metal plan: FAIL $(METAL_BAD_NET) falls apart without the stub of ['$(METAL_BAD_PIN)']" $(METAL_BAD_LOG); then \
	  echo "broadcast plan bad: FAIL no FAIL line says that $(METAL_BAD_NET) falls apart"; exit 1; fi
	rm -f $(METAL_BAD_DEF)
	@echo "broadcast plan bad: PASS the plan stopped on $(METAL_BAD_NET) without its wire to _50051_/B, log in $(METAL_BAD_LOG)"

$(LAYOUT_DIR)/broadcast.v $(LAYOUT_DIR)/broadcast.sdc $(LAYOUT_DIR)/broadcast.spef: $(LAYOUT_DIR)/broadcast.odb
	@test -f $@

# The 10 um windows that the changed metal lies in, and whether a sign-off run's DRC sample held them
broadcast-windows:
	mkdir -p $(BUILD)/checks/broadcast
	$(PYTHON_EXE) flow/metal/windows.py --base $(LAYOUT_DIR)/spares.def --new $(LAYOUT_DIR)/broadcast.def \
	  --plan $(LAYOUT_DIR)/broadcast_plan.json --drc $(SIGNOFF_RUN)/drc --json $(BUILD)/checks/broadcast/windows.json
