# Layout and sign-off pictures

# Name no layout or sign-off file as a prerequisite, so that make never rebuilds the layout for a picture. The
# scripts read those files as they stand, fail on a missing one, and are run on every call.
PICTURE_RUN ?= closure-01
PICTURE_SIGNOFF ?= $(BUILD)/signoff/$(PICTURE_RUN)

# Draw the run's own copy of the layout, because build/layout moves on with the next layout run
PICTURE_LAYOUT ?= $(PICTURE_SIGNOFF)/layout/final.def
PICTURE_DIR ?= $(BUILD)/pictures
PICTURE_THREADS ?= 4
PICTURE_ENV := OMP_NUM_THREADS=$(PICTURE_THREADS) OPENBLAS_NUM_THREADS=$(PICTURE_THREADS)
PICTURE_COMMON := flow/pictures/draw.py pictures-force

IR_NETS := VDD VSS VDDS
IR_LIMIT_VDD := 3
IR_LIMIT_VSS := 3
IR_LIMIT_VDDS := 2

PICTURES := doc/figures/layout.png runs/$(PICTURE_RUN)-clock-tree.png runs/$(PICTURE_RUN)-density.png \
            $(foreach net,$(IR_NETS),runs/$(PICTURE_RUN)-ir-$(net).png)

.PHONY: pictures pictures-clean pictures-force eco-picture broadcast-picture
.SECONDARY: $(patsubst runs/$(PICTURE_RUN)-%,$(PICTURE_DIR)/%,$(filter runs/%,$(PICTURES)))

pictures: $(PICTURES)

# Draw into the build folder, then copy into the documents
doc/figures/layout.png: $(PICTURE_DIR)/layout.png
	mkdir -p $(@D)
	cp $< $@

runs/$(PICTURE_RUN)-%.png: $(PICTURE_DIR)/%.png
	cp $< $@

$(PICTURE_DIR)/layout.png: flow/pictures/layout.py $(PICTURE_COMMON)
	$(PICTURE_ENV) $(PYTHON_EXE) $< --def $(PICTURE_LAYOUT) --lef $(PLAN_LEFS) --run $(PICTURE_SIGNOFF) --name $(PICTURE_RUN) --out $@

$(PICTURE_DIR)/density.png: flow/pictures/density.py $(PICTURE_COMMON)
	$(PICTURE_ENV) $(PYTHON_EXE) $< --def $(PICTURE_LAYOUT) --lef $(PLAN_LEFS) --plan $(LAYOUT_DIR)/floorplan.json \
	  --run $(PICTURE_SIGNOFF) --name $(PICTURE_RUN) --out $@

$(PICTURE_DIR)/clock-tree.png: flow/pictures/clock_tree.py $(PICTURE_COMMON)
	$(PICTURE_ENV) $(PYTHON_EXE) $< --def $(PICTURE_LAYOUT) --lef $(PLAN_LEFS) --report $(PICTURE_SIGNOFF)/report.json \
	  --run $(PICTURE_SIGNOFF) --name $(PICTURE_RUN) --out $@

$(PICTURE_DIR)/ir-%.png: flow/pictures/ir_map.py $(PICTURE_COMMON)
	$(PICTURE_ENV) $(PYTHON_EXE) $< --net $* --ir $(PICTURE_SIGNOFF)/ir --def $(PICTURE_LAYOUT) --lef $(PLAN_LEFS) \
	  --bumps $(LAYOUT_DIR)/bumps_$*.vsrc --limit $(IR_LIMIT_$*) --run $(PICTURE_SIGNOFF) --name $(PICTURE_RUN) --out $@

# Release 1.2: the erasure patch with the nets whose pins it changed, against release 1.1's wires
ECO_PICTURE_NETS := _01086_ _10237_ net10472 eco_read eco_word_read_n
eco-picture: flow/pictures/eco_patch.py $(PICTURE_COMMON)
	$(PICTURE_ENV) $(PYTHON_EXE) $< --def $(LAYOUT_DIR)/eco_erasure.def --base $(LAYOUT_DIR)/final.def --lef $(PLAN_LEFS) \
	  --nets $(ECO_PICTURE_NETS) --run $(PICTURE_SIGNOFF) --name $(PICTURE_RUN) --out runs/$(PICTURE_RUN)-patch.png

# Release 1.4: the spare in use and the nets whose pins changed, over release 1.3's wires
BROADCAST_PICTURE_NETS = $(shell python3 -c "import json; print(' '.join(json.load(open('$(LAYOUT_DIR)/broadcast_plan.json'))['nets']))")
broadcast-picture: flow/pictures/eco_patch.py $(PICTURE_COMMON)
	$(PICTURE_ENV) $(PYTHON_EXE) $< --def $(LAYOUT_DIR)/broadcast.def --base $(LAYOUT_DIR)/spares.def --lef $(PLAN_LEFS) \
	  --nets $(BROADCAST_PICTURE_NETS) --cells spare_band_r3c09_oai22 --base-name "release 1.3" \
	  --run $(PICTURE_SIGNOFF) --name $(PICTURE_RUN) --out runs/$(PICTURE_RUN)-broadcast-patch.png

pictures-force:

pictures-clean:
	rm -rf $(PICTURE_DIR)

# Release 1.5: the grade's layout, clock trees, density, IR maps and spare map of a sign-off run, for example
# make GRADE=1g25 grade-pictures PICTURE_RUN=NAME PICTURE_SIGNOFF=build/1g25/signoff/galax_harq_1g25
.PHONY: grade-pictures
grade-pictures:
	$(MAKE) runs/$(PICTURE_RUN)-layout.png runs/$(PICTURE_RUN)-clock-tree.png runs/$(PICTURE_RUN)-density.png \
	  $(foreach net,$(IR_NETS),runs/$(PICTURE_RUN)-ir-$(net).png)
	$(MAKE) spare-picture
	cp $(PICTURE_DIR)/spare-map.png runs/$(PICTURE_RUN)-spare-map.png
