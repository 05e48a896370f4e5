# Router's timer against sign-off's timer on release 1.2's routed layout

# The layout and sign-off's parasitics come from a finished sign-off run, the router's parasitics from the ECO stage.
# They are read as they stand and never rebuilt here, so a missing one fails the comparison.
TIMER_DIR ?= $(BUILD)/checks/timers
TIMER_RUN ?= $(BUILD)/signoff/galax_harq_eco
TIMER_BASE_RUN ?= $(BUILD)/signoff/galax_harq
TIMER_STAGE_SPEF ?= $(LAYOUT_DIR)/eco_erasure.spef
TIMER_READINGS ?= tools/timer_readings.tcl
TIMER_SDC = constraints/galax_harq_func.sdc
TIMER_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,$(PATCH_LIB_GROUPS),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %s_%s,$(vt)_SS,$(group)))) \
             $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib $(SENSOR_LIB)
TIMER_INPUTS = $(TIMER_RUN)/layout/final.def $(TIMER_RUN)/layout/final.v $(TIMER_RUN)/parasitics/SS.spef \
               $(TIMER_RUN)/timing/func/SS/sta.tsv $(TIMER_BASE_RUN)/layout/final.v $(TIMER_STAGE_SPEF)

# One session of a timer: TIMER_SESSION, TIMER_SPEF and the timer's command follow
TIMER_SESSION_RUN = TIMER_DEF=$(TIMER_RUN)/layout/final.def TIMER_LEFS="$(PLAN_LEFS)" TIMER_LIBS="$(TIMER_LIBS)" \
                    TIMER_SDC=$(TIMER_SDC) TIMER_PATHS=$(TIMER_DIR)/paths.tsv TIMER_SWAPS=$(TIMER_DIR)/swaps.tsv

.PHONY: timer-compare

# Sign-off's timer on sign-off's parasitics runs first and picks the paths that the other three sessions time
timer-compare: flow/checks/timers.tcl flow/checks/timers.py $(TIMER_READINGS)
	@for file in $(TIMER_INPUTS) $(TIMER_LIBS) $(PLAN_LEFS); do \
	  test -f $$file || { echo "timer compare: FAIL no $$file"; exit 1; }; done
	rm -rf $(TIMER_DIR)
	mkdir -p $(TIMER_DIR)
	python3 flow/checks/timers.py swaps --base $(TIMER_BASE_RUN)/layout/final.v --eco $(TIMER_RUN)/layout/final.v \
	  --out $(TIMER_DIR)/swaps.tsv
	@set -o pipefail; for session in signoff.SS signoff.eco_erasure router.SS router.eco_erasure; do \
	  spef=$$( [ $${session#*.} = SS ] && echo $(TIMER_RUN)/parasitics/SS.spef || echo $(TIMER_STAGE_SPEF) ); \
	  echo "timer compare: session $$session, log in $(TIMER_DIR)/$$session.log"; \
	  if [ $${session%%.*} = router ]; then \
	    timer="$(PNR_RUN)"; readings=$(TIMER_READINGS); \
	  else \
	    timer="$(OPENROAD) -exit -no_init"; readings=""; \
	  fi; \
	  $(TIMER_SESSION_RUN) TIMER_SESSION=$$session TIMER_SPEF=$$spef TIMER_READINGS=$$readings \
	    TIMER_REPORT=$(TIMER_DIR)/$$session.rpt $$timer -threads $(CHECKS_THREADS) flow/checks/timers.tcl 2>&1 < /dev/null \
	    | tee $(TIMER_DIR)/$$session.log | grep --line-buffered '^timers: ' || { tail -5 $(TIMER_DIR)/$$session.log; exit 1; }; \
	done
	python3 flow/checks/timers.py table --paths $(TIMER_DIR)/paths.tsv \
	  --signoff $(TIMER_DIR)/signoff.SS.rpt --signoff-stage-spef $(TIMER_DIR)/signoff.eco_erasure.rpt \
	  --router-signoff-spef $(TIMER_DIR)/router.SS.rpt --router $(TIMER_DIR)/router.eco_erasure.rpt \
	  --signoff-table $(TIMER_RUN)/timing/func/SS/sta.tsv --out $(TIMER_DIR)/timers.txt --json $(TIMER_DIR)/timers.json
