# Project checks beside the sign-off run

# These read the layout and sign-off results as they stand and never rebuild them, so a missing input fails the check.
CHECKS_DIR ?= $(BUILD)/checks
CHECKS_THREADS ?= 4
SIGNOFF_RUN ?= $(BUILD)/signoff/galax_harq
OWN_CHECKS := scan-shift reset-xcheck vdds-drop final-targets tree-targets
CHECK_STAGE ?= final
CHECK_DESIGN ?= design.json

.PHONY: own-checks eco-own-checks spare-own-checks broadcast-own-checks broadcast-paths scan-shift-spare-bad patch-paths $(OWN_CHECKS)

# Shift every chain of the final netlist at the shift clock. Spare flip-flops (SCAN_SPARE, a name pattern) are on no
# chain and are counted apart.
scan-shift:
	python3 tools/scan_shift.py --netlist $(LAYOUT_DIR)/$(CHECK_STAGE).v --chains $(LAYOUT_DIR)/scan_chains.json \
	  --out $(CHECKS_DIR)/scan --threads $(CHECKS_THREADS) --simulator $(SIM) $(if $(SCAN_SPARE),--spare '$(SCAN_SPARE)')

# Bad input: one spare flip-flop renamed as a flop of the design must fail the count of flops off the chains
SCAN_BAD_DIR = $(CHECKS_DIR)/scan-bad
scan-shift-spare-bad:
	mkdir -p $(SCAN_BAD_DIR)
	sed 's/\bspare_band_r0c00_flop\b/u_ingress_unchained_flop/g' $(LAYOUT_DIR)/$(CHECK_STAGE).v > $(SCAN_BAD_DIR)/netlist.v
	grep -q u_ingress_unchained_flop $(SCAN_BAD_DIR)/netlist.v
	python3 tools/scan_shift.py --netlist $(SCAN_BAD_DIR)/netlist.v --chains $(LAYOUT_DIR)/scan_chains.json \
	  --out $(SCAN_BAD_DIR)/run --threads $(CHECKS_THREADS) --simulator $(SIM) --spare '$(SCAN_SPARE)' \
	  > $(SCAN_BAD_DIR)/log 2>&1; test $$? -eq 1
	grep 'on no listed chain, such as u_ingress_unchained_flop' $(SCAN_BAD_DIR)/log

# Control outputs known after the minimum reset of each domain alone and of all three, in four states on the
# RTL and on the final netlist as it stands. Bad input: tools/reset_xcheck.py --cut-reset INSTANCE must fail.
reset-xcheck:
	python3 tools/reset_xcheck.py --design $(CHECK_DESIGN) --netlist $(LAYOUT_DIR)/$(CHECK_STAGE).v --out $(CHECKS_DIR)/xcheck --seeds 1 2 3 \
	  --timeout 300 --threads $(CHECKS_THREADS) --simulator $(SIM) $(if $(SCAN_SPARE),--spare '$(SCAN_SPARE)')

# Sensor rail drop of a finished sign-off run (SIGNOFF_RUN=build/signoff/NAME)
vdds-drop:
	python3 flow/checks/vdds_drop.py $(SIGNOFF_RUN)

# Outline, Vt mix and sensor keep-outs of the final layout. The clock tree report may end in a skew
# failure, which clock-check judges; final_targets.py reads only its keep-out line and fails without it.
final-targets:
	mkdir -p $(CHECKS_DIR)
	@echo "final targets: clock tree report of $(LAYOUT_DIR)/$(CHECK_STAGE).odb at the slow corner"
	CLOCK_STAGE=$(CHECK_STAGE) CLOCK_CORNER=slow $(PNR_RUN) -threads $(CHECKS_THREADS) flow/checks/clock_tree.tcl \
	  > $(CHECKS_DIR)/$(CHECK_STAGE).clock_tree.slow.rpt 2>&1 || echo "final targets: the clock tree report ended with exit code $$?"
	python3 flow/checks/final_targets.py --def $(LAYOUT_DIR)/$(CHECK_STAGE).def --plan $(LAYOUT_DIR)/floorplan.json \
	  --lef $(PLAN_LEFS) --clock-report $(CHECKS_DIR)/$(CHECK_STAGE).clock_tree.slow.rpt

# Clock tree and hold repair of a finished sign-off run against the release 1.1 targets, from the reports of make
# clock-levels and make hold-buffers. A miss whose key signoff/pending lists is open; any other miss fails.
tree-targets:
	python3 flow/checks/tree_targets.py --run $(SIGNOFF_RUN) --reports $(LAYOUT_DIR)/reports --pending signoff/pending

# Release 1.2: every path through the patch cells, in both modes at SS and FF, on a sign-off run's netlist and
# parasitics
PATCH_LIB_GROUPS := AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz \
                    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz
patch-paths:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; for corner in SS FF; do for mode in func shift; do \
	  libs=""; for vt in RVT LVT SLVT; do for group in $(PATCH_LIB_GROUPS); do \
	    libs="$$libs $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$$(printf $$group $$vt $$corner)"; done; done; \
	  sensor=$$( [ $$corner = SS ] && echo views/pvt_sensor_slow.lib || echo views/pvt_sensor_fast.lib ); \
	  PATCH_RUN=$(SIGNOFF_RUN) PATCH_CORNER=$$corner PATCH_MODE=$$mode \
	    PATCH_LIBS="$$libs $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib $$sensor" \
	    $(STA) -no_init -exit -threads $(CHECKS_THREADS) flow/checks/patch_paths.tcl > $(CHECKS_DIR)/patch_paths.$$mode.$$corner.rpt 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/patch_paths.$$mode.$$corner.rpt; exit 1; }; \
	  grep '^patch slack:' $(CHECKS_DIR)/patch_paths.$$mode.$$corner.rpt; \
	done; done

# Release 1.2: the checks that read the layout, on the ECO's netlist and layout, and the ECO's own proof
ECO_OWN_CHECKS := scan-shift reset-xcheck vdds-drop final-targets eco-proof eco-proof-wrong patch-paths
eco-own-checks:
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(ECO_OWN_CHECKS)" CHECK_STAGE=eco_erasure \
	  CHECK_DESIGN=$(BUILD)/eco/src/design.json CHECKS_DIR=$(BUILD)/checks/eco SIGNOFF_RUN=$(BUILD)/signoff/galax_harq_eco

# Release 1.3: the checks that read the layout, on the spare layout, with the spare check and its failing run
SPARE_OWN_CHECKS := scan-shift scan-shift-spare-bad reset-xcheck vdds-drop final-targets spare-distance spare-distance-bad \
                    spare-clock-compare
spare-own-checks:
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(SPARE_OWN_CHECKS)" CHECK_STAGE=spares SCAN_SPARE='spare_*' \
	  CHECK_DESIGN=$(BUILD)/eco/src/design.json CHECKS_DIR=$(BUILD)/checks/spares SIGNOFF_RUN=$(BUILD)/signoff/galax_harq_spares

# Release 1.4: sign-off's clock arrival of clk and clk_ring at SS, TT and FF and the skew, against run signoff-07's
# recorded figures. Bad input: the same figures with clk's arrival at TT moved by 1 ps must fail.
CLOCK_REFERENCE ?= runs/signoff-07-clock-arrival.json
.PHONY: clock-arrival-compare clock-arrival-compare-bad
clock-arrival-compare:
	python3 flow/checks/clock_arrival.py --run $(SIGNOFF_RUN) --reference $(CLOCK_REFERENCE)

clock-arrival-compare-bad:
	mkdir -p $(CHECKS_DIR)
	python3 -c "import json,sys; data = json.load(open('$(CLOCK_REFERENCE)')); \
	  data['figures']['clock_arrival_clk_func_TT_ns'] += 0.001; json.dump(data, open(sys.argv[1], 'w'))" $(CHECKS_DIR)/clock-arrival-bad.json
	python3 flow/checks/clock_arrival.py --run $(SIGNOFF_RUN) --reference $(CHECKS_DIR)/clock-arrival-bad.json \
	  > $(CHECKS_DIR)/clock-arrival-bad.log 2>&1; test $$? -eq 1
	grep 'FAIL 1 figures differ' $(CHECKS_DIR)/clock-arrival-bad.log

# 1.25 GHz grade: the scan inputs reach scan flip-flop SI pins alone and every SE pin comes from scan_en, which the
# setup false path from scan_in in the grade's functional constraints rests on. The SE tree is repaired with inverter
# pairs, so an even number of inverters is accepted there.
.PHONY: scan-in-paths scan-in-paths-bad floorplan-compare floorplan-compare-bad grade-tree grade-tree-bad
scan-in-paths:
	python3 flow/checks/scan_in_paths.py --netlist $(LAYOUT_DIR)/$(CHECK_STAGE).v --lef $(PLAN_LEFS) \
	  --chains $(LAYOUT_DIR)/scan_chains.json --spare '$(or $(SCAN_SPARE),spare_*)'

# Bad inputs: the output of scan_in[0]'s first cell also drives the D pin of the first scan flip-flop, and that
# flip-flop's SE is tied to its D net
SCAN_IN_BAD_DIR = $(CHECKS_DIR)/scan-in-bad
scan-in-paths-bad:
	mkdir -p $(SCAN_IN_BAD_DIR)
	net=$$(awk '/\.A\(scan_in\[0\]\)/ {getline; if (match($$0, /\.Y\([^)]*\)/)) print substr($$0, RSTART + 3, RLENGTH - 4); exit}' \
	  $(LAYOUT_DIR)/$(CHECK_STAGE).v) && test -n "$$net" && \
	awk -v net="$$net" '!done && /^ SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ / && $$2 !~ /^spare_/ {flop = 1} \
	  flop && sub(/\.D\([^)]*\)/, ".D(" net ")") {done = 1; flop = 0} {print}' \
	  $(LAYOUT_DIR)/$(CHECK_STAGE).v > $(SCAN_IN_BAD_DIR)/d_pin.v
	awk '!done && /^ SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ / && $$2 !~ /^spare_/ {flop = 1} \
	  flop && match($$0, /\.D\([^)]*\)/) {net = substr($$0, RSTART + 3, RLENGTH - 4)} \
	  flop && net != "" && sub(/\.SE\([^)]*\)/, ".SE(" net ")") {done = 1; flop = 0} {print}' \
	  $(LAYOUT_DIR)/$(CHECK_STAGE).v > $(SCAN_IN_BAD_DIR)/se_pin.v
	! cmp -s $(LAYOUT_DIR)/$(CHECK_STAGE).v $(SCAN_IN_BAD_DIR)/d_pin.v
	! cmp -s $(LAYOUT_DIR)/$(CHECK_STAGE).v $(SCAN_IN_BAD_DIR)/se_pin.v
	python3 flow/checks/scan_in_paths.py --netlist $(SCAN_IN_BAD_DIR)/d_pin.v --lef $(PLAN_LEFS) \
	  --chains $(LAYOUT_DIR)/scan_chains.json > $(SCAN_IN_BAD_DIR)/d_pin.log 2>&1; test $$? -eq 1
	grep 'scan in paths: FAIL 1 problem, first: scan_in\[0\] reaches .*/D (SDF' $(SCAN_IN_BAD_DIR)/d_pin.log
	python3 flow/checks/scan_in_paths.py --netlist $(SCAN_IN_BAD_DIR)/se_pin.v --lef $(PLAN_LEFS) \
	  --chains $(LAYOUT_DIR)/scan_chains.json > $(SCAN_IN_BAD_DIR)/se_pin.log 2>&1; test $$? -eq 1
	grep 'scan in paths: FAIL 1 problem, first: the SE of .* comes from .*, not from scan_en' $(SCAN_IN_BAD_DIR)/se_pin.log

# 1.25 GHz grade: die, rows, tracks, macros, sensor, tap cells, pins, blockages and power grid the same as release
# 1.1's. The grid stage's DEF is the first that holds the power grid.
FLOORPLAN_BASE ?= build/layout/grid.def
FLOORPLAN_NEW ?= $(LAYOUT_DIR)/grid.def
floorplan-compare:
	python3 flow/checks/floorplan_compare.py --base $(FLOORPLAN_BASE) --new $(FLOORPLAN_NEW)

# Bad input: the new DEF with in_valid moved up by one M4 track (48 nm)
FLOORPLAN_BAD_DIR = $(CHECKS_DIR)/floorplan-bad
floorplan-compare-bad:
	mkdir -p $(FLOORPLAN_BAD_DIR)
	awk '/^    - in_valid \+ NET / {pin = 1} pin && /\+ (FIXED|PLACED) \(/ {$$5 += 48; pin = 0} {print}' $(FLOORPLAN_NEW) \
	  > $(FLOORPLAN_BAD_DIR)/grid.def
	! cmp -s $(FLOORPLAN_NEW) $(FLOORPLAN_BAD_DIR)/grid.def
	python3 flow/checks/floorplan_compare.py --base $(FLOORPLAN_BASE) --new $(FLOORPLAN_BAD_DIR)/grid.def \
	  > $(FLOORPLAN_BAD_DIR)/log 2>&1; test $$? -eq 1
	grep 'floorplan compare: FAIL 1 difference (pin: in_valid)' $(FLOORPLAN_BAD_DIR)/log

# 1.25 GHz grade: clk skew, insertion delay and the least SRAM clock lead of a sign-off run and make clock-levels
# against the grade's targets
GRADE_TREE_TARGETS ?= flow/checks/grade_tree_targets.json
GRADE_TREE_KEY ?= grade
grade-tree:
	python3 flow/checks/grade_tree.py --run $(SIGNOFF_RUN) --reports $(LAYOUT_DIR)/reports --targets $(GRADE_TREE_TARGETS) \
	  --pending signoff/pending --key $(GRADE_TREE_KEY)

# Bad input: the run's figures with clk's insertion delay at SS 10 ps beyond its target
GRADE_TREE_BAD_DIR = $(CHECKS_DIR)/grade-tree-bad
grade-tree-bad:
	mkdir -p $(GRADE_TREE_BAD_DIR)/run
	ln -sfn $(abspath $(SIGNOFF_RUN))/timing $(GRADE_TREE_BAD_DIR)/run/timing
	python3 -c "import json, sys; limit = json.load(open('$(GRADE_TREE_TARGETS)'))['insertion_max_ps']['SS']; \
	  data = json.load(open('$(SIGNOFF_RUN)/report.json')); data['figures']['clock_arrival_clk_func_SS_ns'] = (limit + 10) / 1000; \
	  json.dump(data, open(sys.argv[1], 'w'))" $(GRADE_TREE_BAD_DIR)/run/report.json
	python3 flow/checks/grade_tree.py --run $(GRADE_TREE_BAD_DIR)/run --reports $(LAYOUT_DIR)/reports \
	  --targets $(GRADE_TREE_TARGETS) --pending signoff/pending --key $(GRADE_TREE_KEY) > $(GRADE_TREE_BAD_DIR)/log 2>&1; \
	  test $$? -eq 1
	grep 'grade tree: FAIL clk insertion delay at SS: [0-9.]* ps, at most' $(GRADE_TREE_BAD_DIR)/log
	grep 'grade tree: FAIL 1 of [0-9]* figures missed or missing' $(GRADE_TREE_BAD_DIR)/log

# Release 1.4: the paths through the spare in use, setup at SS and hold at FF in func mode, in sign-off's timer on a
# sign-off run's netlist and parasitics and in the router's timer on the stage's own extraction, in each of its
# readings
BROADCAST_CELL ?= spare_band_r3c09_oai22
broadcast-paths:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; for corner in SS FF; do \
	  libs=""; for vt in RVT LVT SLVT; do for group in $(PATCH_LIB_GROUPS); do \
	    libs="$$libs $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$$(printf $$group $$vt $$corner)"; done; done; \
	  sensor=$$( [ $$corner = SS ] && echo views/pvt_sensor_slow.lib || echo views/pvt_sensor_fast.lib ); \
	  libs="$$libs $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib $$sensor"; \
	  PATHS_TIMER=signoff PATHS_CELL=$(BROADCAST_CELL) PATHS_CORNER=$$corner PATHS_LIBS="$$libs" \
	    PATHS_NETLIST=$(SIGNOFF_RUN)/layout/final.v PATHS_SPEF=$(SIGNOFF_RUN)/parasitics/$$corner.spef \
	    PATHS_SDC=constraints/galax_harq_func.sdc $(STA) -no_init -exit -threads $(CHECKS_THREADS) flow/checks/broadcast_paths.tcl \
	    > $(CHECKS_DIR)/broadcast_paths.signoff.$$corner.rpt 2>&1 || { tail -5 $(CHECKS_DIR)/broadcast_paths.signoff.$$corner.rpt; exit 1; }; \
	  PATHS_TIMER=router PATHS_CELL=$(BROADCAST_CELL) PATHS_CORNER=$$corner PATHS_LIBS="$$libs" PATHS_LEFS="$(PLAN_LEFS)" \
	    PATHS_DEF=$(LAYOUT_DIR)/broadcast.def PATHS_SPEF=$(LAYOUT_DIR)/broadcast.spef PATHS_READINGS=$(TIMER_READINGS) \
	    PATHS_SDC=constraints/galax_harq_func.sdc $(PNR_RUN) -threads $(CHECKS_THREADS) flow/checks/broadcast_paths.tcl \
	    > $(CHECKS_DIR)/broadcast_paths.router.$$corner.rpt 2>&1 || { tail -5 $(CHECKS_DIR)/broadcast_paths.router.$$corner.rpt; exit 1; }; \
	  grep -h '^broadcast path:' $(CHECKS_DIR)/broadcast_paths.signoff.$$corner.rpt $(CHECKS_DIR)/broadcast_paths.router.$$corner.rpt; \
	done

# Release 1.4: the same checks on the broadcast layout, the clock trees against release 1.3's, sign-off's clock
# arrival against signoff-07's, the spare distance over the groups still complete, and refused allocations amid traffic
BROADCAST_OWN_CHECKS := scan-shift scan-shift-spare-bad reset-xcheck vdds-drop final-targets spare-distance \
                        spare-distance-bad spare-clock-compare clock-arrival-compare clock-arrival-compare-bad \
                        broadcast-paths refusal-check refusal-check-bad
broadcast-own-checks:
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(BROADCAST_OWN_CHECKS)" CHECK_STAGE=broadcast SCAN_SPARE='spare_*' \
	  CHECK_DESIGN=$(BUILD)/broadcast/src/design.json CHECKS_DIR=$(BUILD)/checks/broadcast \
	  SIGNOFF_RUN=$(BUILD)/signoff/galax_harq_broadcast SPARE_STAGE=broadcast SPARE_BASE=$(LAYOUT_DIR)/spares.def \
	  SPARE_CLOCK_BASE=spares SPARE_CHECK_DIR=$(BUILD)/checks/broadcast

# Release 1.5: the checks of the 1.25 GHz grade's final layout (make GRADE=1g25 grade-own-checks), with the proof of
# its scan input exception, its floorplan against release 1.1's, its spares against their targets by class and its
# clock tree against its targets, each with its failing run
GRADE_OWN_CHECKS := scan-shift reset-xcheck vdds-drop final-targets layout-check floorplan-compare floorplan-compare-bad \
                    scan-in-paths scan-in-paths-bad spare-distance spare-distance-class-bad grade-tree grade-tree-bad
.PHONY: grade-own-checks
grade-own-checks:
	@test -n "$(GRADE)" || { echo "grade own checks: FAIL no GRADE given"; exit 1; }
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(GRADE_OWN_CHECKS)" CHECK_STAGE=final

# Release 1.6: the checks of the square-slot derivative's final layout (make DERIV=sq derivative-own-checks), with its
# floorplan check, its spares against their targets by class and its clock tree against its targets, each with its
# failing run. Hold, throughput and IR on VDD and VSS are sign-off's goals and limits.
DERIVATIVE_OWN_CHECKS := scan-shift reset-xcheck vdds-drop final-targets layout-check floorplan-sq floorplan-sq-bad \
                         spare-distance spare-distance-class-bad grade-tree grade-tree-bad
.PHONY: derivative-own-checks
derivative-own-checks:
	@test -n "$(DERIV)" || { echo "derivative own checks: FAIL no DERIV given"; exit 1; }
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(DERIVATIVE_OWN_CHECKS)" CHECK_STAGE=final

# Release 1.7: the checks of the low-power version's final layout (make DERIV=lp lp-own-checks): the base's, its
# floorplan against release 1.1's (which release 1.4 keeps), its spares against their targets and on each class's worst
# path, its clock tree against its targets, its power by group, the loop check at the macro pins and refused
# allocations amid traffic, each with its failing run
LP_OWN_CHECKS := scan-shift reset-xcheck vdds-drop final-targets layout-check floorplan-compare floorplan-compare-bad \
                 spare-distance spare-distance-class-bad spares-class-slack spares-class-slack-bad spare-detour \
                 spare-detour-bad grade-tree grade-tree-bad power-groups power-groups-bad lp-loop-check lp-loop-check-bad \
                 lp-idle-check-bad refusal-check refusal-check-bad
.PHONY: lp-own-checks
lp-own-checks:
	@test "$(DERIV)" = lp || { echo "lp own checks: FAIL give DERIV=lp"; exit 1; }
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(LP_OWN_CHECKS)" CHECK_STAGE=final

# Run every check to its end
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then \
	    passed=$$((passed + 1)); echo "=== $$check: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$check: FAIL"; \
	  fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Hand-off views of the 1.25 GHz grade (make GRADE=1g25 views-grade) or of the square-slot derivative (make DERIV=sq
# views-derivative) against release 1.4's. The netlist ports, the abstract's pin names and obstruction layers and the
# SRAM and sensor names must be the base's; for the grade, which keeps the base's slot, also the outline, the pin shapes
# and the macro places, which the derivative's floorplan sets afresh and the check lists. Every arc of the timing models
# must fit its port budget at clk's period in the committed functional constraints. The slow model's clk minimum
# period must lie under the period, at most the allowance below sign-off's figure and at most the timers' difference
# and the allowance above it. The judge of the final stage measures that difference with both timers on the router's
# final extraction: sign-off's timer less the router's on the router's worst register path, which bounds how far the
# router's worst path can lie behind sign-off's. Arcs that moved and the net count are listed.
VIEWS_GRADE_BASE ?= $(BASE_BUILD)/broadcast/views
VIEWS_GRADE_NEW ?= $(VIEW_DIR)
VIEWS_GRADE_BASE_DEF ?= $(BASE_BUILD)/layout/broadcast.def
VIEWS_GRADE_NEW_DEF ?= $(LAYOUT_DIR)/$(VIEW_STAGE).def
VIEWS_GRADE_SDC ?= $(FUNC_SDC)
VIEWS_GRADE_JUDGE ?= $(JUDGE_DIR)/final.json
VIEWS_GRADE_READING ?= grade
VIEWS_GRADE_NAME = views grade
VIEWS_GRADE_FLOORPLAN = same
VIEWS_GRADE_STEM = views_grade
VIEWS_GRADE = $(PYTHON_EXE) flow/checks/views_grade.py --name '$(VIEWS_GRADE_NAME)' --floorplan $(VIEWS_GRADE_FLOORPLAN) \
  --base $(VIEWS_GRADE_BASE) --base-def $(VIEWS_GRADE_BASE_DEF) --new-def $(VIEWS_GRADE_NEW_DEF) --signoff $(SIGNOFF_RUN) \
  --sdc $(VIEWS_GRADE_SDC) --judge $(VIEWS_GRADE_JUDGE) --judge-reading $(VIEWS_GRADE_READING)
views-derivative views-derivative-bad: VIEWS_GRADE_NAME = views derivative
views-derivative views-derivative-bad: VIEWS_GRADE_FLOORPLAN = own
views-derivative views-derivative-bad: VIEWS_GRADE_STEM = views_derivative
VIEWS_DERIVATIVE_ONLY = $(if $(filter views-derivative%,$@),@test "$(DERIV)" = sq || { echo "views derivative: FAIL give DERIV=sq"; exit 1; })
.PHONY: views-grade views-grade-bad views-derivative views-derivative-bad
views-grade views-derivative:
	$(VIEWS_DERIVATIVE_ONLY)
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(VIEWS_GRADE) --new $(VIEWS_GRADE_NEW) --json $(CHECKS_DIR)/$(VIEWS_GRADE_STEM).json 2>&1 \
	  | tee $(CHECKS_DIR)/$(VIEWS_GRADE_STEM).log

# Bad inputs, each of which must fail: the views with in_valid moved up by one M4 track (48 nm) in the abstract (for
# the derivative, whose pin shapes are its own, renamed), with the setup of in_valid 1 ns later in the slow model, with
# the slow model's clk minimum period 6 ps later (inside the +18 ps bound the check had before, outside the measured one)
# and 10 ps earlier, and without the judge's file
VIEWS_GRADE_BAD_DIR = $(CHECKS_DIR)/views-grade-bad
views-grade-bad: VIEWS_BAD_DIR = $(VIEWS_GRADE_BAD_DIR)
views-derivative-bad: VIEWS_BAD_DIR = $(CHECKS_DIR)/views-derivative-bad
views-grade-bad: VIEWS_BAD_PIN = awk '/^  PIN in_valid$$/ {pin = 1} pin && $$1 == "RECT" {$$3 += 0.048; $$5 += 0.048; pin = 0} {print}'
views-derivative-bad: VIEWS_BAD_PIN = sed -e 's/^\( *\)PIN in_valid$$/\1PIN in_valid_bad/' -e 's/^\( *\)END in_valid$$/\1END in_valid_bad/'
views-grade-bad: VIEWS_BAD_PIN_FAULT = LEF pins differ: in_valid
views-derivative-bad: VIEWS_BAD_PIN_FAULT = LEF pin names or uses differ: in_valid, in_valid_bad
VIEWS_BAD_CASES = pin arc late early
VIEWS_BAD_PERIOD = $(PYTHON_EXE) -c "import re, sys; text = open(sys.argv[1]).read(); \
  found = list(re.finditer(r'related_pin : \"clk\";\s*timing_type : minimum_period;', text)); \
  assert len(found) == 1, f'{sys.argv[1]}: {len(found)} clk minimum_period groups'; start = found[0].end(); \
  end = min(at for at in (text.find('timing()', start), text.find('pin(', start)) if at > 0); \
  shift = lambda numbers: re.sub(r'-?[0-9]+[.]?[0-9]*', lambda number: f'{float(number.group()) + float(sys.argv[3]):.5f}', numbers.group()); \
  body, count = re.subn(r'values[(][^)]*[)]', shift, text[start:end]); \
  assert count == 2, f'{sys.argv[1]}: {count} tables in the clk minimum_period group'; \
  open(sys.argv[2], 'w').write(text[:start] + body + text[end:])"
views-grade-bad views-derivative-bad:
	$(VIEWS_DERIVATIVE_ONLY)
	@test -f $(VIEWS_GRADE_NEW)/galax_harq.lef -a -f $(VIEWS_GRADE_NEW)/galax_harq_slow.lib \
	  || { echo "$(VIEWS_GRADE_NAME): FAIL no views in $(VIEWS_GRADE_NEW)"; exit 1; }
	rm -rf $(VIEWS_BAD_DIR)
	mkdir -p $(addprefix $(VIEWS_BAD_DIR)/,$(VIEWS_BAD_CASES) judge)
	for view in $(abspath $(VIEWS_GRADE_NEW))/*; do \
	  for case in $(VIEWS_BAD_CASES); do ln -s $$view $(VIEWS_BAD_DIR)/$$case/; done; \
	done
	rm $(VIEWS_BAD_DIR)/pin/galax_harq.lef $(addsuffix /galax_harq_slow.lib,$(addprefix $(VIEWS_BAD_DIR)/,arc late early))
	$(VIEWS_BAD_PIN) $(VIEWS_GRADE_NEW)/galax_harq.lef > $(VIEWS_BAD_DIR)/pin/galax_harq.lef
	$(PYTHON_EXE) -c "import re, sys; text = open(sys.argv[1]).read(); \
	  start = text.index('timing_type : setup_rising;', text.index('pin(\"in_valid\")')); \
	  end = min(at for at in (text.find('timing()', start), text.find('pin(', start)) if at > 0); \
	  later = lambda numbers: re.sub(r'-?[0-9]+[.]?[0-9]*', lambda number: f'{float(number.group()) + 1000:.2f}', numbers.group()); \
	  open(sys.argv[2], 'w').write(text[:start] + re.sub(r'values[(][^)]*[)]', later, text[start:end]) + text[end:])" \
	  $(VIEWS_GRADE_NEW)/galax_harq_slow.lib $(VIEWS_BAD_DIR)/arc/galax_harq_slow.lib
	$(VIEWS_BAD_PERIOD) $(VIEWS_GRADE_NEW)/galax_harq_slow.lib $(VIEWS_BAD_DIR)/late/galax_harq_slow.lib 6
	$(VIEWS_BAD_PERIOD) $(VIEWS_GRADE_NEW)/galax_harq_slow.lib $(VIEWS_BAD_DIR)/early/galax_harq_slow.lib -10
	! cmp -s $(VIEWS_GRADE_NEW)/galax_harq.lef $(VIEWS_BAD_DIR)/pin/galax_harq.lef
	for case in arc late early; do ! cmp -s $(VIEWS_GRADE_NEW)/galax_harq_slow.lib $(VIEWS_BAD_DIR)/$$case/galax_harq_slow.lib || exit 1; done
	for case in $(VIEWS_BAD_CASES); do \
	  $(VIEWS_GRADE) --new $(VIEWS_BAD_DIR)/$$case --json $(VIEWS_BAD_DIR)/$$case.json > $(VIEWS_BAD_DIR)/$$case.log 2>&1; \
	  status=$$?; echo "$$case: exit $$status"; test $$status -eq 1 || exit 1; \
	done
	$(VIEWS_GRADE) --judge $(VIEWS_BAD_DIR)/judge/final.json --new $(VIEWS_GRADE_NEW) --json $(VIEWS_BAD_DIR)/judge.json \
	  > $(VIEWS_BAD_DIR)/judge.log 2>&1; status=$$?; echo "judge: exit $$status"; test $$status -eq 2
	grep '$(VIEWS_GRADE_NAME): FAIL $(VIEWS_BAD_PIN_FAULT)$$' $(VIEWS_BAD_DIR)/pin.log
	grep -E '$(VIEWS_GRADE_NAME): FAIL slow setup of in_valid on clk: margin -[0-9]+[.][0-9] ps to its budget' $(VIEWS_BAD_DIR)/arc.log
	grep -E '$(VIEWS_GRADE_NAME): FAIL clk minimum period of the slow model [0-9.]+ ps is [+][0-9.]+ ps from sign-off.s [0-9.]+ ps, above the timers. difference' $(VIEWS_BAD_DIR)/late.log
	grep -E '$(VIEWS_GRADE_NAME): FAIL clk minimum period of the slow model [0-9.]+ ps is -[0-9.]+ ps from sign-off.s [0-9.]+ ps, below it by more than the allowance' $(VIEWS_BAD_DIR)/early.log
	grep '$(VIEWS_GRADE_NAME): FAIL cannot read the inputs: cannot read the judge.s file $(VIEWS_BAD_DIR)/judge/final.json' $(VIEWS_BAD_DIR)/judge.log

# Square-slot derivative (make DERIV=sq): the grid stage's floorplan against the derivative's outline, sensor, macro,
# bump, pin and keep-out targets, the router's pin access on the grid stage, and the supply vias on each bank against
# release 1.1's grid. The router's pin access stops with an error when a pin has no access point; its exit code goes
# to the check, which judges the log and cannot run on a log that names no such pin.
FLOORPLAN_SQ_BASE ?= $(BASE_BUILD)/layout/grid.def
FLOORPLAN_SQ_DIR = $(CHECKS_DIR)/floorplan-sq
FLOORPLAN_SQ = python3 flow/checks/floorplan_sq.py --plan $(LAYOUT_DIR)/floorplan.json --lef $(PLAN_LEFS) \
  --base-def $(FLOORPLAN_SQ_BASE)
FLOORPLAN_SQ_ONLY = @test "$(DERIV)" = sq || { echo "floorplan sq: FAIL cannot run: give DERIV=sq"; exit 2; }
.PHONY: floorplan-sq floorplan-sq-bad
floorplan-sq:
	$(FLOORPLAN_SQ_ONLY)
	mkdir -p $(FLOORPLAN_SQ_DIR)
	$(PNR_RUN) -threads $(CHECKS_THREADS) flow/checks/pin_access.tcl > $(FLOORPLAN_SQ_DIR)/pin_access.log 2>&1; \
	  status=$$?; $(FLOORPLAN_SQ) --def $(LAYOUT_DIR)/grid.def --bumps $(LAYOUT_DIR) \
	  --pin-access $(FLOORPLAN_SQ_DIR)/pin_access.log --pin-access-exit $$status

# Bad inputs: the first VDD bump moved 3 um toward the die's west edge, so that its pad lies within 2 um of the edge;
# and one bank turned to E in the grid DEF, with the router's pin access run on that DEF
FLOORPLAN_SQ_BAD_DIR = $(CHECKS_DIR)/floorplan-sq-bad
FLOORPLAN_SQ_BAD_BANK ?= 9
floorplan-sq-bad:
	$(FLOORPLAN_SQ_ONLY)
	rm -rf $(FLOORPLAN_SQ_BAD_DIR)
	mkdir -p $(FLOORPLAN_SQ_BAD_DIR)/bump $(FLOORPLAN_SQ_BAD_DIR)/bank
	$(PNR_RUN) -threads $(CHECKS_THREADS) flow/checks/pin_access.tcl > $(FLOORPLAN_SQ_BAD_DIR)/bump/pin_access.log 2>&1
	cp $(LAYOUT_DIR)/bumps_VSS.vsrc $(LAYOUT_DIR)/bumps_VDDS.vsrc $(FLOORPLAN_SQ_BAD_DIR)/bump/
	awk -F ', *' -v OFS=', ' 'NR == 1 {$$1 = sprintf("%.3f", $$1 - 3)} {print}' $(LAYOUT_DIR)/bumps_VDD.vsrc \
	  > $(FLOORPLAN_SQ_BAD_DIR)/bump/bumps_VDD.vsrc
	! cmp -s $(LAYOUT_DIR)/bumps_VDD.vsrc $(FLOORPLAN_SQ_BAD_DIR)/bump/bumps_VDD.vsrc
	$(FLOORPLAN_SQ) --def $(LAYOUT_DIR)/grid.def --bumps $(FLOORPLAN_SQ_BAD_DIR)/bump \
	  --pin-access $(FLOORPLAN_SQ_BAD_DIR)/bump/pin_access.log --pin-access-exit 0 > $(FLOORPLAN_SQ_BAD_DIR)/bump/log 2>&1; \
	  test $$? -eq 1
	grep -E "^FAIL  bump pads: .*VDD pad at [0-9.]+, [0-9.]+ um is [0-9.]+ um from the die's edge, at least 2.0 um \(bumps_VDD.vsrc:1\)" \
	  $(FLOORPLAN_SQ_BAD_DIR)/bump/log
	grep -E '^floorplan sq: FAIL 1 of [0-9]+ items \(bump pads\)$$' $(FLOORPLAN_SQ_BAD_DIR)/bump/log
	sed -E 's/^(    - g_bank\\\[$(FLOORPLAN_SQ_BAD_BANK)\\\]\.u_bank\.u_ram fakeram7_2048x39 \+ FIXED \( -?[0-9]+ -?[0-9]+ \)) [NSEWF]+ ;$$/\1 E ;/' \
	  $(LAYOUT_DIR)/grid.def > $(FLOORPLAN_SQ_BAD_DIR)/bank/grid.def
	! cmp -s $(LAYOUT_DIR)/grid.def $(FLOORPLAN_SQ_BAD_DIR)/bank/grid.def
	PIN_ACCESS_DEF=$(FLOORPLAN_SQ_BAD_DIR)/bank/grid.def $(PNR_RUN) -threads $(CHECKS_THREADS) flow/checks/pin_access.tcl \
	  > $(FLOORPLAN_SQ_BAD_DIR)/bank/pin_access.log 2>&1; status=$$?; \
	  $(FLOORPLAN_SQ) --def $(FLOORPLAN_SQ_BAD_DIR)/bank/grid.def --bumps $(LAYOUT_DIR) \
	  --pin-access $(FLOORPLAN_SQ_BAD_DIR)/bank/pin_access.log --pin-access-exit $$status > $(FLOORPLAN_SQ_BAD_DIR)/bank/log 2>&1; \
	  test $$? -eq 1
	grep -E '^FAIL  macro places: .*g_bank\[$(FLOORPLAN_SQ_BAD_BANK)\]\.u_bank\.u_ram at [0-9.]+, [0-9.]+ um E, floorplan.json gives' \
	  $(FLOORPLAN_SQ_BAD_DIR)/bank/log
	grep -E '^FAIL  bank pin access: [0-9]+ pins without an access point .*on banks \(g_bank\[$(FLOORPLAN_SQ_BAD_BANK)\]\.u_bank\.u_ram, such as' \
	  $(FLOORPLAN_SQ_BAD_DIR)/bank/log
	grep -E '^floorplan sq: FAIL [0-9]+ of [0-9]+ items \(.*macro places.*bank pin access.*\)$$' $(FLOORPLAN_SQ_BAD_DIR)/bank/log

# Release 1.7: sign-off's power of a run by group beside release 1.4's. For the low-power version (DERIV=lp) the
# total is held to the goal, and the standard cells to release 1.4's with the SRAM clock buffers traded for the new
# gates and their buffers.
POWER_TABLE ?= signoff/galax_harq.modes.toml
POWER_BASE_RUN ?= $(BASE_BUILD)/signoff/galax_harq_broadcast
POWER_MAX_TOTAL ?= 118.0
POWER_GROUPS = python3 flow/checks/power_groups.py --table $(POWER_TABLE)
.PHONY: power-groups power-groups-bad power-excerpt
power-groups:
	$(POWER_GROUPS) $(SIGNOFF_RUN) --base $(POWER_BASE_RUN) $(if $(filter lp,$(DERIV)),--check --max-total $(POWER_MAX_TOTAL))

# Bad inputs, on copies of the run's figures against the run itself: one register and the registers' figure 5 mW up
# must fail the standard cells, and the total too under a limit 2.5 mW above the run's; power_mw alone 1 mW up must
# fail the sum; without clocks.log the check cannot run. The unaltered copy must pass.
POWER_BAD_DIR = $(CHECKS_DIR)/power-groups-bad
POWER_BAD_CASES = same registers sum missing
POWER_BAD_FIGURES = python3 -c "import json, sys; data = json.load(open(sys.argv[1])); figures = data['figures']; \
  figures.update({name: figures[name] + float(sys.argv[3]) for name in sys.argv[4:]}); json.dump(data, open(sys.argv[2], 'w'))"
power-groups-bad:
	rm -rf $(POWER_BAD_DIR)
	mkdir -p $(foreach case,$(POWER_BAD_CASES),$(POWER_BAD_DIR)/$(case)/power)
	for case in same sum missing; do \
	  ln -s $(abspath $(SIGNOFF_RUN))/power/instances.tsv $(POWER_BAD_DIR)/$$case/power/ || exit 1; done
	for case in same registers sum; do ln -s $(abspath $(SIGNOFF_RUN))/power/clocks.log $(POWER_BAD_DIR)/$$case/power/ || exit 1; done
	$(POWER_BAD_FIGURES) $(SIGNOFF_RUN)/report.json $(POWER_BAD_DIR)/same/report.json 0
	$(POWER_BAD_FIGURES) $(SIGNOFF_RUN)/report.json $(POWER_BAD_DIR)/missing/report.json 0
	$(POWER_BAD_FIGURES) $(SIGNOFF_RUN)/report.json $(POWER_BAD_DIR)/registers/report.json 5 \
	  power_mw sequential_power_mw internal_power_mw
	$(POWER_BAD_FIGURES) $(SIGNOFF_RUN)/report.json $(POWER_BAD_DIR)/sum/report.json 1 power_mw
	awk -F '\t' -v OFS='\t' 'FNR == NR {if ($$0 ~ /^GROUP sequential /) registers[substr($$0, 18)] = 1; next} \
	  !done && ($$1 in registers) && $$2 ~ /_ASAP7_75t_/ {$$3 = sprintf("%.17g", $$3 + 0.005); \
	  $$6 = sprintf("%.17g", $$6 + 0.005); done = 1; print "raised " $$1 > "/dev/stderr"} {print}' \
	  $(SIGNOFF_RUN)/power/clocks.log $(SIGNOFF_RUN)/power/instances.tsv > $(POWER_BAD_DIR)/registers/power/instances.tsv
	! cmp -s $(SIGNOFF_RUN)/power/instances.tsv $(POWER_BAD_DIR)/registers/power/instances.tsv
	$(POWER_GROUPS) $(POWER_BAD_DIR)/same --base $(SIGNOFF_RUN) --check --max-total 1000 > $(POWER_BAD_DIR)/same.log 2>&1
	grep '^power groups: PASS 12 of 12 checks$$' $(POWER_BAD_DIR)/same.log
	$(POWER_GROUPS) $(POWER_BAD_DIR)/registers --base $(SIGNOFF_RUN) --check --max-total 1000 \
	  > $(POWER_BAD_DIR)/registers.log 2>&1; test $$? -eq 1
	grep -E '^power groups: FAIL standard cells: [0-9.]+ mW, at most [0-9.]+: ' $(POWER_BAD_DIR)/registers.log
	grep '^power groups: FAIL 1 of 12 checks (standard cells)$$' $(POWER_BAD_DIR)/registers.log
	limit=$$(python3 -c "import json; print(json.load(open('$(SIGNOFF_RUN)/report.json'))['figures']['power_mw'] + 2.5)") && \
	  $(POWER_GROUPS) $(POWER_BAD_DIR)/registers --base $(SIGNOFF_RUN) --check --max-total $$limit \
	  > $(POWER_BAD_DIR)/total.log 2>&1; test $$? -eq 1
	grep -E '^power groups: FAIL total: power_mw [0-9.]+ mW, at most [0-9.]+$$' $(POWER_BAD_DIR)/total.log
	grep '^power groups: FAIL 2 of 12 checks (total; standard cells)$$' $(POWER_BAD_DIR)/total.log
	$(POWER_GROUPS) $(POWER_BAD_DIR)/sum > $(POWER_BAD_DIR)/sum.log 2>&1; test $$? -eq 1
	grep -E '^power groups: FAIL groups add up to power_mw: [0-9.]+ mW reported, [0-9.]+ mW summed, difference -1.000' \
	  $(POWER_BAD_DIR)/sum.log
	grep '^power groups: FAIL 1 of 5 checks (groups add up to power_mw)$$' $(POWER_BAD_DIR)/sum.log
	$(POWER_GROUPS) $(POWER_BAD_DIR)/missing > $(POWER_BAD_DIR)/missing.log 2>&1; test $$? -eq 2
	grep '^power groups: FAIL cannot run: cannot read .*/missing/power/clocks.log' $(POWER_BAD_DIR)/missing.log

# Committed excerpt of release 1.4's power by group
power-excerpt:
	$(POWER_GROUPS) $(BASE_BUILD)/signoff/galax_harq_broadcast --top 20 --out runs/release-1.4-power.txt
