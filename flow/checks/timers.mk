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

# Timing model moves between release 1.2's views and release 1.3's, with the paths behind them, timed again in the
# router's timer. The views and layouts are read as they stand and never rebuilt, and each layout must be the
# released one.
ARC_DIR ?= $(BUILD)/checks/arc-moves
ARC_BASE_VIEWS ?= $(BUILD)/eco/views
ARC_NEW_VIEWS ?= $(BUILD)/spares/views
ARC_BASE_STAGE ?= eco_erasure
ARC_NEW_STAGE ?= spares
ARC_BASE_MD5 ?= cb280c86ef1babc365f6bdc675e31076
ARC_NEW_MD5 ?= c65e3a0eb512c578b48ddd6622468a62
ARC_LIMIT ?= 2
ARC_REACH ?= 1
ARC_CORNERS := slow typical fast
ARC_INPUTS = $(foreach views,$(ARC_BASE_VIEWS) $(ARC_NEW_VIEWS),$(views)/work/galax_harq_func.sdc \
               $(foreach corner,$(ARC_CORNERS),$(views)/galax_harq_$(corner).lib $(views)/galax_harq_$(corner).spef)) \
             $(foreach stage,$(ARC_BASE_STAGE) $(ARC_NEW_STAGE),$(LAYOUT_DIR)/$(stage).odb $(LAYOUT_DIR)/$(stage).def)
ARC_SESSION = ARC_PATHS=$(ARC_DIR)/paths.tsv ARC_READINGS=$(TIMER_READINGS) $(PNR_RUN) -threads $(CHECKS_THREADS) \
              flow/checks/arc_moves.tcl

.PHONY: arc-moves

# The sessions base and new extract the wires as the views do, in every reading of the router's timer, and must give
# the views' own SPEF files and timing models. The others read SPEF files with the aim on: the views' own, and copies
# of release 1.3's without the parasitics of every tie net (no_ties), without only the couplings of other nets to
# them (no_tie_coupling), or without the parasitics of the tie nets that lie farther than ARC_REACH um from the stages
# that move (near_ties) or of those nearer (far_ties). The session cut_wires reads release 1.3's SPEF with the tie
# nets' wires taken out of the layout.
arc-moves: flow/checks/arc_moves.tcl flow/checks/arc_moves.py $(TIMER_READINGS)
	@for file in $(ARC_INPUTS) $(PLAN_LEFS); do \
	  test -f $$file || { echo "arc moves: FAIL no $$file"; exit 1; }; done
	@echo "$(ARC_BASE_MD5)  $(LAYOUT_DIR)/$(ARC_BASE_STAGE).def" | md5sum --check --quiet \
	  || { echo "arc moves: FAIL $(LAYOUT_DIR)/$(ARC_BASE_STAGE).def is not release 1.2's layout"; exit 1; }
	@echo "$(ARC_NEW_MD5)  $(LAYOUT_DIR)/$(ARC_NEW_STAGE).def" | md5sum --check --quiet \
	  || { echo "arc moves: FAIL $(LAYOUT_DIR)/$(ARC_NEW_STAGE).def is not release 1.3's layout"; exit 1; }
	rm -rf $(ARC_DIR)
	mkdir -p $(ARC_DIR)
	python3 flow/checks/arc_moves.py arcs --base $(ARC_BASE_VIEWS) --new $(ARC_NEW_VIEWS) --limit $(ARC_LIMIT) --out $(ARC_DIR)
	@set -o pipefail; for corner in $(ARC_CORNERS); do for session in base new; do \
	  out=$(ARC_DIR)/runs/$$session/$$corner; mkdir -p $$out; \
	  if [ $$session = base ]; then stage=$(ARC_BASE_STAGE); views=$(ARC_BASE_VIEWS); \
	  else stage=$(ARC_NEW_STAGE); views=$(ARC_NEW_VIEWS); fi; \
	  echo "arc moves: session $$session at the $$corner corner, log in $$out/session.log"; \
	  SDC=$$views/work/galax_harq_func.sdc ARC_STAGE=$$stage ARC_CORNER=$$corner ARC_SPEF=extract ARC_OUT=$$out \
	    ARC_READING_NAMES="aim no_crosstalk no_share plain" $(ARC_SESSION) 2>&1 < /dev/null \
	    | tee $$out/session.log | grep --line-buffered '^arc moves: ' || { tail -5 $$out/session.log; exit 1; }; \
	  cmp -s $$out/parasitics.spef $$views/galax_harq_$$corner.spef \
	    || { echo "arc moves: FAIL the $$session extraction at the $$corner corner differs from $$views"; exit 1; }; \
	  rm $$out/parasitics.spef; \
	done; done
	python3 flow/checks/arc_moves.py nets --paths $(ARC_DIR)/paths.tsv \
	  --base-report $(ARC_DIR)/runs/base/slow/paths.rpt --new-report $(ARC_DIR)/runs/new/slow/paths.rpt \
	  --base-spef $(ARC_BASE_VIEWS)/galax_harq_slow.spef --new-spef $(ARC_NEW_VIEWS)/galax_harq_slow.spef \
	  --base-def $(LAYOUT_DIR)/$(ARC_BASE_STAGE).def --new-def $(LAYOUT_DIR)/$(ARC_NEW_STAGE).def \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lef $(PLAN_LEFS) --reach $(ARC_REACH) --out $(ARC_DIR)
	@set -o pipefail; for corner in $(ARC_CORNERS); do \
	  for session in base_file new_file no_ties no_tie_coupling near_ties far_ties cut_wires; do \
	  out=$(ARC_DIR)/runs/$$session/$$corner; mkdir -p $$out; \
	  stage=$(ARC_NEW_STAGE); views=$(ARC_NEW_VIEWS); spef=$(ARC_NEW_VIEWS)/galax_harq_$$corner.spef; cut=""; drop=""; keep=""; \
	  case $$session in \
	    base_file) stage=$(ARC_BASE_STAGE); views=$(ARC_BASE_VIEWS); spef=$(ARC_BASE_VIEWS)/galax_harq_$$corner.spef;; \
	    no_ties) drop=$(ARC_DIR)/ties_all.txt;; \
	    no_tie_coupling) drop=$(ARC_DIR)/ties_all.txt; keep=--keep-sections;; \
	    near_ties) drop=$(ARC_DIR)/ties_far.txt;; \
	    far_ties) drop=$(ARC_DIR)/ties_near.txt;; \
	    cut_wires) cut=$(ARC_DIR)/ties_all.txt;; \
	  esac; \
	  if [ -n "$$drop" ]; then \
	    python3 flow/checks/arc_moves.py spef --spef $$spef --drop $$drop $$keep --out $$out/parasitics.spef || exit 1; \
	    spef=$$out/parasitics.spef; \
	  fi; \
	  echo "arc moves: session $$session at the $$corner corner, log in $$out/session.log"; \
	  SDC=$$views/work/galax_harq_func.sdc ARC_STAGE=$$stage ARC_CORNER=$$corner ARC_SPEF=$$spef ARC_CUT_NETS=$$cut \
	    ARC_OUT=$$out ARC_READING_NAMES=aim $(ARC_SESSION) 2>&1 < /dev/null \
	    | tee $$out/session.log | grep --line-buffered '^arc moves: ' || { tail -5 $$out/session.log; exit 1; }; \
	  rm -f $$out/parasitics.spef; \
	done; done
	python3 flow/checks/arc_moves.py table --base-views $(ARC_BASE_VIEWS) --new-views $(ARC_NEW_VIEWS) --limit $(ARC_LIMIT) \
	  --out $(ARC_DIR)
