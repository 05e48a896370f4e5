# Release 1.4: the ring broadcast, by metal-only change on release 1.3's spare layout

METAL_PATCH := flow/metal/broadcast.json
METAL_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
METAL_SCRIPTS := flow/metal/plan.py flow/metal/wiring.py flow/spares/def_file.py
METAL_STAGE_INPUTS := $(METAL_SCRIPTS) $(STAGE_DIR)/eco_steps.tcl

broadcast_route_inputs := $(LAYOUT_DIR)/broadcast_plan.json $(LAYOUT_DIR)/broadcast_pruned.def flow/spares/held_def.py \
                          $(METAL_STAGE_INPUTS) $(LATE_INPUTS)
broadcast_inputs := $(LAYOUT_DIR)/broadcast_route.odb $(LAYOUT_DIR)/broadcast_plan.json $(LAYOUT_DIR)/spares.def \
                    flow/spares/routing_diff.py $(METAL_STAGE_INPUTS) $(SDC) $(LATE_INPUTS)

.PHONY: broadcast broadcast-plan broadcast-windows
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

$(LAYOUT_DIR)/broadcast.v $(LAYOUT_DIR)/broadcast.sdc $(LAYOUT_DIR)/broadcast.spef: $(LAYOUT_DIR)/broadcast.odb
	@test -f $@

# The 10 um windows that the changed metal lies in, and whether a sign-off run's DRC sample held them
broadcast-windows:
	mkdir -p $(BUILD)/checks/broadcast
	$(PYTHON_EXE) flow/metal/windows.py --base $(LAYOUT_DIR)/spares.def --new $(LAYOUT_DIR)/broadcast.def \
	  --plan $(LAYOUT_DIR)/broadcast_plan.json --drc $(SIGNOFF_RUN)/drc --json $(BUILD)/checks/broadcast/windows.json
