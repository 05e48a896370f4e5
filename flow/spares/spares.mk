# Spare cell checks, list and picture

# These read the layout as it stands and name no layout file as a prerequisite, so that make never rebuilds the
# layout for them. A missing DEF fails the target.
SPARE_STAGE ?= spares
SPARE_DEF ?= $(LAYOUT_DIR)/$(SPARE_STAGE).def
SPARE_BASE ?= $(LAYOUT_DIR)/eco_erasure.def
SPARE_CHECK_DIR ?= $(BUILD)/checks/spares
SPARE_BAD_REGION ?= chan3
SPARE_NAME = $(notdir $(basename $(SPARE_DEF)))
SPARE_READ = --layout $(LAYOUT_DIR) --lef $(PLAN_LEFS)

# Distance limits by class of logic cell (a targets file such as flow/spares/early_targets.json). Left empty, every
# cell is held to 25 um for 95% and 50 um for all, region by region.
SPARE_TARGETS ?=
SPARE_BAD_CLASS ?= compress

# flow.mk sets VIEW_DIR to release 1.1's views, so the list takes its own folder unless VIEW_DIR is given on the
# command line
SPARE_VIEW_DIR ?= $(if $(filter command line,$(origin VIEW_DIR)),$(VIEW_DIR),$(BUILD)/spares/views)

.PHONY: spare-distance spare-distance-bad spare-distance-class-bad spare-list spare-picture

# Every logic cell near a complete spare group, region by region, and the fill taken out against the base
spare-distance:
	mkdir -p $(SPARE_CHECK_DIR)
	set -o pipefail; python3 flow/spares/distance.py --def $(SPARE_DEF) $(SPARE_READ) $(if $(SPARE_BASE),--base $(SPARE_BASE)) \
	  $(if $(SPARE_TARGETS),--targets $(SPARE_TARGETS)) \
	  --json $(SPARE_CHECK_DIR)/$(SPARE_NAME).distance.json --listing $(SPARE_CHECK_DIR)/$(SPARE_NAME).groups.txt \
	  2>&1 | tee $(SPARE_CHECK_DIR)/$(SPARE_NAME).distance.log

# The same check on a copy without one region's groups must fail with exit code 1 and name that region. Exit code 2
# means that the check could not run, which is no pass. The copy is deleted once the check was seen to fail.
SPARE_BAD_DIR = $(SPARE_CHECK_DIR)/bad
SPARE_BAD_DEF = $(SPARE_BAD_DIR)/$(SPARE_NAME)_without_$(SPARE_BAD_REGION).def
SPARE_BAD_LOG = $(SPARE_BAD_DIR)/$(SPARE_NAME)_without_$(SPARE_BAD_REGION).distance.log
spare-distance-bad:
	mkdir -p $(SPARE_BAD_DIR)
	python3 flow/spares/distance.py --def $(SPARE_DEF) $(SPARE_READ) --drop $(SPARE_BAD_REGION) --copy $(SPARE_BAD_DEF)
	python3 flow/spares/distance.py --def $(SPARE_BAD_DEF) $(SPARE_READ) \
	  --json $(SPARE_BAD_DIR)/$(SPARE_NAME)_without_$(SPARE_BAD_REGION).distance.json > $(SPARE_BAD_LOG) 2>&1; \
	status=$$?; \
	grep -E 'ERROR|FAIL' $(SPARE_BAD_LOG); \
	if [ $$status -ne 1 ]; then echo "spare distance bad: FAIL the check ended with exit code $$status, not 1"; exit 1; fi; \
	if ! grep -q '^spare distance: FAIL $(SPARE_BAD_REGION): ' $(SPARE_BAD_LOG); then \
	  echo "spare distance bad: FAIL no FAIL line names $(SPARE_BAD_REGION)"; exit 1; fi
	rm -f $(SPARE_BAD_DEF)
	@echo "spare distance bad: PASS the check failed on $(SPARE_DEF) without $(SPARE_BAD_REGION)'s groups and named it, log in $(SPARE_BAD_LOG)"

# With targets, a copy without every group within the near distance of one class's cells must fail with exit code 1
# and name that class
SPARE_BAD_CLASS_NAME = $(SPARE_BAD_DIR)/$(SPARE_NAME)_without_$(SPARE_BAD_CLASS)
spare-distance-class-bad:
	@if [ -z "$(SPARE_TARGETS)" ]; then echo "spare distance class bad: FAIL no SPARE_TARGETS to judge the classes by"; exit 1; fi
	mkdir -p $(SPARE_BAD_DIR)
	python3 flow/spares/distance.py --def $(SPARE_DEF) $(SPARE_READ) --targets $(SPARE_TARGETS) \
	  --drop-class $(SPARE_BAD_CLASS) --copy $(SPARE_BAD_CLASS_NAME).def
	python3 flow/spares/distance.py --def $(SPARE_BAD_CLASS_NAME).def $(SPARE_READ) --targets $(SPARE_TARGETS) \
	  --json $(SPARE_BAD_CLASS_NAME).distance.json > $(SPARE_BAD_CLASS_NAME).distance.log 2>&1; \
	status=$$?; \
	grep -E 'ERROR|FAIL' $(SPARE_BAD_CLASS_NAME).distance.log; \
	if [ $$status -ne 1 ]; then echo "spare distance class bad: FAIL the check ended with exit code $$status, not 1"; exit 1; fi; \
	if ! grep -q '^spare distance: FAIL $(SPARE_BAD_CLASS): ' $(SPARE_BAD_CLASS_NAME).distance.log; then \
	  echo "spare distance class bad: FAIL no FAIL line names the class $(SPARE_BAD_CLASS)"; exit 1; fi
	rm -f $(SPARE_BAD_CLASS_NAME).def
	@echo "spare distance class bad: PASS the check failed on $(SPARE_DEF) without the groups near $(SPARE_BAD_CLASS) cells and named it, log in $(SPARE_BAD_CLASS_NAME).distance.log"

# Spares with their place, threshold voltage and nearest ungated clk leaf net, for the hand-off views
spare-list:
	mkdir -p $(SPARE_CHECK_DIR)
	set -o pipefail; python3 flow/spares/spare_list.py --def $(SPARE_DEF) $(SPARE_READ) \
	  --out $(SPARE_VIEW_DIR)/galax_harq_spares.tsv 2>&1 | tee $(SPARE_CHECK_DIR)/$(SPARE_NAME).spare_list.log

spare-picture:
	$(PICTURE_ENV) $(PYTHON_EXE) flow/pictures/spare_map.py --def $(SPARE_DEF) $(SPARE_READ) --name $(PICTURE_RUN) \
	  --out $(PICTURE_DIR)/spare-map.png

# The clock trees of two layouts side by side at both corners, from the router's own extraction: sinks, insertion
# delay and skew of every clock must be the same, which shows that no trunk or leaf wire moved. The clock report's
# exit code is not judged here; its table lines are.
SPARE_CLOCK_BASE ?= eco_erasure
.PHONY: spare-clock-compare
spare-clock-compare:
	mkdir -p $(SPARE_CHECK_DIR)
	for stage in $(SPARE_CLOCK_BASE) $(SPARE_STAGE); do for corner in slow fast; do \
	  CLOCK_STAGE=$$stage CLOCK_CORNER=$$corner $(PNR_RUN) -threads $(CHECKS_THREADS) flow/checks/clock_tree.tcl \
	    > $(SPARE_CHECK_DIR)/$$stage.clock_tree.$$corner.rpt 2>&1; \
	done; done
	for corner in slow fast; do \
	  base=$$(grep -E '^clk(_ring|_sns)? ' $(SPARE_CHECK_DIR)/$(SPARE_CLOCK_BASE).clock_tree.$$corner.rpt); \
	  new=$$(grep -E '^clk(_ring|_sns)? ' $(SPARE_CHECK_DIR)/$(SPARE_STAGE).clock_tree.$$corner.rpt); \
	  echo "$$new" | sed "s/^/spare clock compare: $(SPARE_STAGE) $$corner: /"; \
	  if [ $$(echo "$$base" | grep -c .) -ne 3 ] || [ "$$base" != "$$new" ]; then \
	    echo "spare clock compare: FAIL $$corner: the clock trees of $(SPARE_CLOCK_BASE) and $(SPARE_STAGE) differ or a clock is missing"; \
	    echo "$$base" | sed "s/^/spare clock compare: $(SPARE_CLOCK_BASE) $$corner: /"; exit 1; fi; \
	done
	@echo "spare clock compare: PASS every clock of $(SPARE_STAGE) has the sinks, insertion delay and skew of $(SPARE_CLOCK_BASE) at both corners"

# A grade or derivative that places the groups before the clock tree plans them on its repaired placement. The spacing
# by class comes from the targets file: the one that the distance check takes (SPARE_TARGETS), or else the grade's.
# Without such a layout nothing here is defined.
ifeq ($(CTS_START),spares_early)
SPARE_EARLY_TARGETS ?= $(or $(SPARE_TARGETS),flow/spares/early_targets.json)

.PHONY: spares-early-plan
spares-early-plan: $(LAYOUT_DIR)/spares_early_plan.tcl
	@cat $(LAYOUT_DIR)/spares_early_plan.txt

spares_early_plan_inputs := $(LAYOUT_DIR)/place_repair.def $(SPARE_EARLY_TARGETS) \
                            $(addprefix flow/spares/,early_plan.py distance.py regions.py def_file.py)
$(LAYOUT_DIR)/spares_early_plan.tcl: $(HASH_DIR)/spares_early_plan.inputs | $(LOG_DIR)
	set -o pipefail; python3 flow/spares/early_plan.py --def $(LAYOUT_DIR)/place_repair.def --layout $(LAYOUT_DIR) \
	  --lef $(PLAN_LEFS) --targets $(SPARE_EARLY_TARGETS) --out $@ 2>&1 | tee $(LOG_DIR)/spares_early_plan.log
endif

# The targets by class against the placed slack in sign-off's timer (make judge JUDGE_STAGE=place_repair first), and
# the same on a copy of the targets with one class's distance 1 um off, which must fail
SPARE_SLACK_TSV ?= $(JUDGE_DIR)/place_repair.signoff.tsv
.PHONY: spares-class-slack spares-class-slack-bad
spares-class-slack:
	python3 flow/spares/class_slack.py --tsv $(SPARE_SLACK_TSV) --targets $(SPARE_TARGETS)

spares-class-slack-bad:
	mkdir -p $(SPARE_BAD_DIR)
	python3 -c "import json, sys; data = json.load(open('$(SPARE_TARGETS)')); data['classes'][0]['near_um'] += 1; \
	  json.dump(data, open(sys.argv[1], 'w'))" $(SPARE_BAD_DIR)/targets_moved.json
	python3 flow/spares/class_slack.py --tsv $(SPARE_SLACK_TSV) --targets $(SPARE_BAD_DIR)/targets_moved.json \
	  > $(SPARE_BAD_DIR)/class_slack.log 2>&1; test $$? -eq 1
	grep 'class slack: FAIL' $(SPARE_BAD_DIR)/class_slack.log

# Spare detour on the worst setup path of each class. Sign-off's timer reads the sign-off run's own layout and SS
# extraction, and the cost of a detour to the farthest complete group that a path cell may need, at the targets' rate,
# must fit the path's slack. The bad target reuses the timer's table of paths, so spare-detour runs first.
DETOUR_DIR ?= $(BUILD)/checks/spare-detour
DETOUR_BAD_DIR ?= $(BUILD)/checks/spare-detour-bad
DETOUR_DEF = $(SIGNOFF_RUN)/layout/final.def
DETOUR_SPEF = $(SIGNOFF_RUN)/parasitics/SS.spef
DETOUR_PATHS = $(DETOUR_DIR)/paths.tsv
DETOUR_BAD_CLASS ?= compress
DETOUR_JUDGE = python3 flow/spares/detour.py --paths $(DETOUR_PATHS) $(SPARE_READ)

.PHONY: spare-detour spare-detour-bad
spare-detour:
	@if [ -z "$(SPARE_TARGETS)" ]; then echo "spare detour: FAIL cannot run: no SPARE_TARGETS"; exit 2; fi
	@for file in $(DETOUR_DEF) $(DETOUR_SPEF) $(SPARE_TARGETS) $(SDC) $(TIMER_LIBS) $(PLAN_LEFS); do \
	  test -s $$file || { echo "spare detour: FAIL cannot run: no $$file"; exit 2; }; done
	rm -rf $(DETOUR_DIR)
	mkdir -p $(DETOUR_DIR)
	python3 flow/spares/detour.py --targets $(SPARE_TARGETS) --classes $(DETOUR_DIR)/classes.tcl
	set -o pipefail; DETOUR_OUT=$(DETOUR_PATHS) DETOUR_CLASSES=$(DETOUR_DIR)/classes.tcl \
	  DETOUR_DEF=$(DETOUR_DEF) DETOUR_SPEF=$(DETOUR_SPEF) DETOUR_LEFS="$(PLAN_LEFS)" DETOUR_LIBS="$(TIMER_LIBS)" \
	  DETOUR_SDC=$(SDC) timeout 1800 $(OPENROAD) -exit -no_init -threads $(CHECKS_THREADS) flow/spares/detour.tcl \
	  2>&1 < /dev/null | tee $(DETOUR_DIR)/timer.log | grep --line-buffered '^spare detour: '
	set -o pipefail; $(DETOUR_JUDGE) --targets $(SPARE_TARGETS) --def $(DETOUR_DEF) --json $(DETOUR_DIR)/detour.json \
	  2>&1 | tee $(DETOUR_DIR)/detour.log

# Two bad inputs must each fail with exit code 1 and a FAIL line for DETOUR_BAD_CLASS: a copy of the targets whose
# ps_per_um just makes that class's detour cost more than its slack, and a copy of the layout in which every group
# within reach of that class's path has its flop renamed, so that the group is incomplete. Exit code 2 means that the
# check could not run, which is no pass.
spare-detour-bad:
	@test -s $(DETOUR_PATHS) || { echo "spare detour bad: FAIL no $(DETOUR_PATHS), make spare-detour first"; exit 1; }
	rm -rf $(DETOUR_BAD_DIR)
	mkdir -p $(DETOUR_BAD_DIR)
	$(DETOUR_JUDGE) --targets $(SPARE_TARGETS) --def $(DETOUR_DEF) \
	  --raise-rate $(DETOUR_BAD_CLASS) --copy $(DETOUR_BAD_DIR)/targets_raised.json
	$(DETOUR_JUDGE) --targets $(DETOUR_BAD_DIR)/targets_raised.json --def $(DETOUR_DEF) \
	  > $(DETOUR_BAD_DIR)/raised.log 2>&1; \
	status=$$?; \
	grep 'FAIL' $(DETOUR_BAD_DIR)/raised.log; \
	if [ $$status -ne 1 ]; then echo "spare detour bad: FAIL the raised rate ended with exit code $$status, not 1"; exit 1; fi; \
	if ! grep -q '^spare detour: FAIL $(DETOUR_BAD_CLASS): ' $(DETOUR_BAD_DIR)/raised.log; then \
	  echo "spare detour bad: FAIL no FAIL line names $(DETOUR_BAD_CLASS) at the raised rate"; exit 1; fi
	$(DETOUR_JUDGE) --targets $(SPARE_TARGETS) --def $(DETOUR_DEF) \
	  --hide-near $(DETOUR_BAD_CLASS) --copy $(DETOUR_BAD_DIR)/final_hidden.def
	$(DETOUR_JUDGE) --targets $(SPARE_TARGETS) --def $(DETOUR_BAD_DIR)/final_hidden.def --timed-def $(DETOUR_DEF) \
	  > $(DETOUR_BAD_DIR)/hidden.log 2>&1; \
	status=$$?; \
	grep 'FAIL' $(DETOUR_BAD_DIR)/hidden.log; \
	if [ $$status -ne 1 ]; then echo "spare detour bad: FAIL the renamed groups ended with exit code $$status, not 1"; exit 1; fi; \
	if ! grep -q '^spare detour: FAIL $(DETOUR_BAD_CLASS): ' $(DETOUR_BAD_DIR)/hidden.log; then \
	  echo "spare detour bad: FAIL no FAIL line names $(DETOUR_BAD_CLASS) with the groups renamed"; exit 1; fi
	rm -f $(DETOUR_BAD_DIR)/final_hidden.def
	@echo "spare detour bad: PASS the check failed on $(DETOUR_BAD_CLASS) at a raised rate and without the groups near its path, logs in $(DETOUR_BAD_DIR)"
