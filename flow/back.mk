# BACK HALF: CLOCK TREE TO HAND-OFF
# Included by the Makefile, which sets FLOW_DIR, CELLS_DIR, the kit's views and the SDC paths.
VIEWS_DIR := $(BUILD)/views
ECO_DIR := $(FLOW_DIR)/eco
TYP_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYP_LIBERTY := $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
CORNERS := slow typ fast
export VIEWS_DIR ECO_DIR TYP_LIBERTY SRAM_TYP_LIBERTY

OPENROAD := openroad -no_init -no_splash -exit
BACK_SETUP := flow/back_setup.tcl $(FUNC_SDC) $(CELLS_DIR)/dont_use.tcl

.PHONY: cts route finish views eco check-scan check-reset-x check-clock-tree check-tm2 check-cells-back

cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
finish: $(FLOW_DIR)/final.gds
views: $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib) $(VIEWS_DIR)/$(TOP).lef
eco: $(ECO_DIR)/final.gds

# Each checkpoint's hash is taken only after the stage that writes it is up to date.
$(call hashed,$(FLOW_DIR)/place.odb): $(FLOW_DIR)/place.odb
$(call hashed,$(FLOW_DIR)/cts.odb): $(FLOW_DIR)/cts.odb
$(call hashed,$(FLOW_DIR)/route.odb): $(FLOW_DIR)/route.odb

# CLOCK TREE
$(FLOW_DIR)/cts.odb: $(call hashed,$(FLOW_DIR)/place.odb flow/cts.tcl flow/scan.tcl $(BACK_SETUP))
	$(OPENROAD) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || (tail -20 $(FLOW_DIR)/cts.log; exit 1)
	scripts/check_cells $@ --allow $(SRAM)

# ROUTING
$(FLOW_DIR)/route.odb: $(call hashed,$(FLOW_DIR)/cts.odb flow/route.tcl $(BACK_SETUP))
	$(OPENROAD) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 || (tail -20 $(FLOW_DIR)/route.log; exit 1)

# FILL, GDS AND PICTURE
$(FLOW_DIR)/final.gds: $(call hashed,$(FLOW_DIR)/route.odb flow/finish.tcl flow/stream.py flow/picture.py)
	$(OPENROAD) flow/finish.tcl > $(FLOW_DIR)/finish.log 2>&1 || (tail -20 $(FLOW_DIR)/finish.log; exit 1)
	scripts/check_cells $(FLOW_DIR)/final.v --allow $(SRAM)

# HAND-OFF VIEWS
# One OpenROAD session for each corner, so that no view mixes corners.
$(VIEWS_DIR)/$(TOP)_%.lib: $(FLOW_DIR)/final.gds flow/views.tcl $(BACK_SETUP)
	@mkdir -p $(VIEWS_DIR)
	CORNER=$* $(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 || (tail -20 $(VIEWS_DIR)/views_$*.log; exit 1)

$(VIEWS_DIR)/$(TOP).lef: $(FLOW_DIR)/final.gds flow/handoff.tcl $(BACK_SETUP)
	@mkdir -p $(VIEWS_DIR)
	$(OPENROAD) flow/handoff.tcl > $(VIEWS_DIR)/handoff.log 2>&1 || (tail -20 $(VIEWS_DIR)/handoff.log; exit 1)
	cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/$(TOP).gds

# ECO
# Reads the sign-off extraction when it exists, else the slow and fast views' SPEF.
$(ECO_DIR)/final.gds: $(FLOW_DIR)/final.gds $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_fast.lib \
		flow/eco.tcl flow/stream.py $(BACK_SETUP)
	@mkdir -p $(ECO_DIR)
	$(OPENROAD) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || (tail -20 $(ECO_DIR)/eco.log; exit 1)
	scripts/check_cells $(ECO_DIR)/final.v --allow $(SRAM)

# OWN CHECKS
check-cells-back: $(FLOW_DIR)/cts.odb $(FLOW_DIR)/final.gds
	scripts/check_cells $(FLOW_DIR)/cts.odb --allow $(SRAM)
	scripts/check_cells $(FLOW_DIR)/final.v --allow $(SRAM)

check-scan: $(FLOW_DIR)/final.gds
	scripts/check_scan $(FLOW_DIR)/final.v

check-reset-x: $(FLOW_DIR)/synth.v
	scripts/check_reset_x $(FLOW_DIR)/synth.v

check-clock-tree: $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
	scripts/check_clock_tree $(FLOW_DIR)/final.odb --mode func=$(FUNC_SDC) --mode shift=$(SHIFT_SDC) \
		--spef $(VIEWS_DIR)/$(TOP)_CORNER.spef

check-tm2: $(FLOW_DIR)/final.gds
	scripts/check_tm2 $(FLOW_DIR)/final.gds
