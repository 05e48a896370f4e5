# Worst paths by class of a grade layout in the router's timer, in each of its readings, and in sign-off's timer on the
# same wires: JUDGE_STAGE names the stage. Before the tree the clocks are ideal; the placed stages take the router's
# placement estimate, global_route its global-route estimate and final its extraction. On the final layout sign-off's
# timer also reads the DEF and SS extraction of the sign-off run SIGNOFF_RUN.

JUDGE_STAGE ?= place_repair
JUDGE_DIR = $(BUILD)/checks/judge
JUDGE_TREE = $(if $(filter detail_place place_repair spares_early,$(JUDGE_STAGE)),0,1)
JUDGE_PARASITICS = $(if $(filter final,$(JUDGE_STAGE)),$(LAYOUT_DIR)/final.spef,$(if $(filter global_route,$(JUDGE_STAGE)),global_routing,placement))
JUDGE_READINGS ?= tools/timer_readings_1g25.tcl
JUDGE_ENV = JUDGE_STAGE=$(JUDGE_STAGE) JUDGE_TREE=$(JUDGE_TREE) JUDGE_OUT=$(JUDGE_DIR)/$(JUDGE_STAGE)

.PHONY: judge
judge:
	@test -f $(LAYOUT_DIR)/$(JUDGE_STAGE).odb || { echo "judge: FAIL no $(LAYOUT_DIR)/$(JUDGE_STAGE).odb"; exit 1; }
	mkdir -p $(JUDGE_DIR)
	rm -f $(JUDGE_DIR)/$(JUDGE_STAGE)*
	set -o pipefail; $(JUDGE_ENV) JUDGE_SESSION=router JUDGE_PARASITICS=$(JUDGE_PARASITICS) JUDGE_READINGS=$(JUDGE_READINGS) \
	  JUDGE_COMMON=flow/stages/common.tcl JUDGE_CORNERS=flow/stages/corners.tcl \
	  $(PNR_RUN) -threads $(CHECKS_THREADS) flow/checks/grade_timing.tcl 2>&1 < /dev/null \
	  | tee $(JUDGE_DIR)/$(JUDGE_STAGE).router.log | grep --line-buffered '^grade timing: '
	spef=$(if $(filter final,$(JUDGE_STAGE)),$(LAYOUT_DIR)/final.spef,$$(ls $(JUDGE_DIR)/$(JUDGE_STAGE)*slow*.spef 2>/dev/null | head -1)); \
	  test -n "$$spef" || { echo "judge: FAIL the router wrote no slow-corner estimate"; exit 1; }; \
	  set -o pipefail; $(JUDGE_ENV) JUDGE_SESSION=signoff JUDGE_DEF=$(LAYOUT_DIR)/$(JUDGE_STAGE).def JUDGE_SPEF=$$spef \
	  JUDGE_LEFS="$(PLAN_LEFS)" JUDGE_LIBS="$(TIMER_LIBS)" JUDGE_SDC=$(SDC) \
	  $(OPENROAD) -exit -no_init -threads $(CHECKS_THREADS) flow/checks/grade_timing.tcl 2>&1 < /dev/null \
	  | tee $(JUDGE_DIR)/$(JUDGE_STAGE).signoff.log | grep --line-buffered '^grade timing: '
	$(if $(filter final,$(JUDGE_STAGE)),set -o pipefail; test -f $(SIGNOFF_RUN)/parasitics/SS.spef \
	  || { echo "judge: FAIL no sign-off extraction in $(SIGNOFF_RUN)"; exit 1; }; \
	  $(JUDGE_ENV) JUDGE_SESSION=extracted JUDGE_DEF=$(SIGNOFF_RUN)/layout/final.def JUDGE_SPEF=$(SIGNOFF_RUN)/parasitics/SS.spef \
	  JUDGE_LEFS="$(PLAN_LEFS)" JUDGE_LIBS="$(TIMER_LIBS)" JUDGE_SDC=$(SDC) \
	  $(OPENROAD) -exit -no_init -threads $(CHECKS_THREADS) flow/checks/grade_timing.tcl 2>&1 < /dev/null \
	  | tee $(JUDGE_DIR)/$(JUDGE_STAGE).extracted.log | grep --line-buffered '^grade timing: ')
	python3 flow/checks/grade_timing.py --stage $(JUDGE_STAGE) \
	  --tsv $(JUDGE_DIR)/$(JUDGE_STAGE).router.tsv $(JUDGE_DIR)/$(JUDGE_STAGE).signoff.tsv \
	  $(if $(filter final,$(JUDGE_STAGE)),$(JUDGE_DIR)/$(JUDGE_STAGE).extracted.tsv) \
	  --json $(JUDGE_DIR)/$(JUDGE_STAGE).json | tee $(JUDGE_DIR)/$(JUDGE_STAGE).txt
