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

.PHONY: spares cts route sram-lead finish views eco check-scan check-reset-x check-clock-tree check-tm2 check-cells-back \
	check-spares

spares: $(FLOW_DIR)/spares.odb
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
sram-lead: $(FLOW_DIR)/sram_lead.txt
finish: $(FLOW_DIR)/final.gds
eco: $(FLOW_DIR)/eco.odb

# Each checkpoint's hash is taken only after the stage that writes it is up to date.
$(call hashed,$(FLOW_DIR)/place.odb): $(FLOW_DIR)/place.odb
$(call hashed,$(FLOW_DIR)/spares.odb): $(FLOW_DIR)/spares.odb
$(call hashed,$(FLOW_DIR)/cts.odb): $(FLOW_DIR)/cts.odb
$(call hashed,$(FLOW_DIR)/route.odb): $(FLOW_DIR)/route.odb
$(call hashed,$(FLOW_DIR)/sram_lead.odb): $(FLOW_DIR)/sram_lead.odb
$(call hashed,$(FLOW_DIR)/eco.odb): $(FLOW_DIR)/eco.odb

# SPARE CELLS
# Clusters of tied-off spare gates and flops after the scan chains, FIRM from here on. Each later
# stage compares them with the list in spares.tsv.
$(FLOW_DIR)/spares.odb: $(call hashed,$(FLOW_DIR)/place.odb flow/spares.tcl flow/spare_plan.txt \
		flow/spare_check.tcl flow/back_setup.tcl)
	$(OPENROAD) flow/spares.tcl > $(FLOW_DIR)/spares.log 2>&1 || (tail -20 $(FLOW_DIR)/spares.log; exit 1)
	scripts/check_cells $@ --allow $(SRAM) --approved $(CELLS_DIR)/approved.txt

# CLOCK TREE
$(FLOW_DIR)/cts.odb: $(call hashed,$(FLOW_DIR)/spares.odb flow/cts.tcl flow/clock_procs.tcl flow/scan.tcl flow/spare_check.tcl $(BACK_SETUP))
	$(OPENROAD) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || (tail -20 $(FLOW_DIR)/cts.log; exit 1)
	scripts/check_cells $@ --allow $(SRAM) --approved $(CELLS_DIR)/approved.txt

# ROUTING
$(FLOW_DIR)/route.odb: $(call hashed,$(FLOW_DIR)/cts.odb flow/route.tcl flow/spare_check.tcl $(BACK_SETUP))
	$(OPENROAD) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 || (tail -20 $(FLOW_DIR)/route.log; exit 1)

# SRAM CLOCK LEAD AND REGISTER BRANCHES
# Tree branches whose registers lie outside the balance window, and each SRAM clock branch outside
# the plan's lead window, are tapped again or resized on the routed database's own extraction at
# slow, in two rounds of a session each, and only the nets that change are routed again. The
# leads, own-register leads and SRAM path slacks are then printed on the new database's extraction
# at both corners.
$(FLOW_DIR)/route_%.spef: $(call hashed,$(FLOW_DIR)/route.odb flow/extract.tcl $(BACK_SETUP))
	CORNER=$* $(OPENROAD) flow/extract.tcl > $(FLOW_DIR)/extract_$*.log 2>&1 || (tail -20 $(FLOW_DIR)/extract_$*.log; exit 1)

SRAM_LEAD_SCRIPTS := flow/sram_lead.tcl flow/tree_balance.tcl flow/clock_procs.tcl flow/spare_check.tcl $(BACK_SETUP)
$(call hashed,$(FLOW_DIR)/sram_lead_1.odb): $(FLOW_DIR)/sram_lead_1.odb

$(FLOW_DIR)/sram_lead_1.odb: $(FLOW_DIR)/route_slow.spef $(call hashed,$(FLOW_DIR)/route.odb $(SRAM_LEAD_SCRIPTS))
	SRAM_LEAD_ROUND=1 $(OPENROAD) flow/sram_lead.tcl > $(FLOW_DIR)/sram_lead_1.log 2>&1 \
		|| (tail -20 $(FLOW_DIR)/sram_lead_1.log; exit 1)

$(FLOW_DIR)/sram_lead_1_slow.spef: $(call hashed,$(FLOW_DIR)/sram_lead_1.odb flow/extract.tcl $(BACK_SETUP))
	STAGE=sram_lead_1 CORNER=slow $(OPENROAD) flow/extract.tcl > $(FLOW_DIR)/extract_sram_lead_1_slow.log 2>&1 \
		|| (tail -20 $(FLOW_DIR)/extract_sram_lead_1_slow.log; exit 1)

$(FLOW_DIR)/sram_lead.odb: $(FLOW_DIR)/sram_lead_1_slow.spef $(call hashed,$(FLOW_DIR)/sram_lead_1.odb $(SRAM_LEAD_SCRIPTS))
	SRAM_LEAD_ROUND=2 $(OPENROAD) flow/sram_lead.tcl > $(FLOW_DIR)/sram_lead.log 2>&1 || (tail -20 $(FLOW_DIR)/sram_lead.log; exit 1)
	grep -h "^sram_lead:" $(FLOW_DIR)/sram_lead_1.log $(FLOW_DIR)/sram_lead.log

$(FLOW_DIR)/sram_lead_%.spef: $(call hashed,$(FLOW_DIR)/sram_lead.odb flow/extract.tcl $(BACK_SETUP))
	STAGE=sram_lead CORNER=$* $(OPENROAD) flow/extract.tcl > $(FLOW_DIR)/extract_sram_lead_$*.log 2>&1 \
		|| (tail -20 $(FLOW_DIR)/extract_sram_lead_$*.log; exit 1)

$(FLOW_DIR)/sram_lead.txt: $(FLOW_DIR)/sram_lead_slow.spef $(FLOW_DIR)/sram_lead_fast.spef \
		$(call hashed,$(FLOW_DIR)/sram_lead.odb flow/sram_lead.tcl flow/tree_balance.tcl flow/clock_procs.tcl $(BACK_SETUP))
	STEP=report $(OPENROAD) flow/sram_lead.tcl > $(FLOW_DIR)/sram_lead_report.log 2>&1 \
		|| (tail -20 $(FLOW_DIR)/sram_lead_report.log; exit 1)
	grep "^sram_lead:" $(FLOW_DIR)/sram_lead_report.log | tee $@

# ECO
# Slew, capacitance, fanout, setup and hold left after routing are repaired on the routed
# database in rounds. Each round times the database before it on that database's own extraction,
# one session a corner, repairs, routes again where touched and writes eco_N.odb. A round that
# finds its start on target writes nothing and its start becomes eco.odb. The round after the
# last fails with the shortfall, and make then prints every round's figures.
ECO_ROUNDS := 3
export ECO_ROUNDS

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/sram_lead_slow.spef $(FLOW_DIR)/sram_lead_fast.spef $(FLOW_DIR)/sram_lead.txt \
		$(call hashed,$(FLOW_DIR)/sram_lead.odb flow/eco.tcl flow/eco_procs.tcl flow/clock_procs.tcl flow/extract.tcl flow/spare_check.tcl $(BACK_SETUP))
	@mkdir -p $(ECO_DIR)
	rm -f $@ $(FLOW_DIR)/eco_[0-9]*
	round=1; while true; do \
		log=$(FLOW_DIR)/eco_$$round.log; \
		ECO_ROUND=$$round $(OPENROAD) flow/eco.tcl > $$log 2>&1 \
			|| { tail -30 $$log; grep -h "^eco:" $(FLOW_DIR)/eco_[0-9]*.log; exit 1; }; \
		grep -q "^eco: .* meets both targets" $$log && break; \
		test -f $(FLOW_DIR)/eco_$$round.odb || { tail -30 $$log; exit 1; }; \
		STAGE=eco_$$round CORNER=slow $(OPENROAD) flow/extract.tcl > $(FLOW_DIR)/extract_eco_$${round}_slow.log 2>&1 & \
		slow=$$!; \
		STAGE=eco_$$round CORNER=fast $(OPENROAD) flow/extract.tcl > $(FLOW_DIR)/extract_eco_$${round}_fast.log 2>&1; \
		fast=$$?; \
		wait $$slow && test $$fast -eq 0 || { tail -20 $(FLOW_DIR)/extract_eco_$${round}_*.log; exit 1; }; \
		round=$$((round + 1)); \
	done; \
	grep -h "^eco:" $(FLOW_DIR)/eco_[0-9]*.log; \
	cp $(FLOW_DIR)/eco_$$((round - 1)).odb $@
	scripts/check_cells $@ --allow $(SRAM) --approved $(CELLS_DIR)/approved.txt

# FILL, GDS AND PICTURE
$(FLOW_DIR)/final.gds: $(call hashed,$(FLOW_DIR)/eco.odb flow/finish.tcl flow/spare_check.tcl flow/stream.py flow/picture.py)
	$(OPENROAD) flow/finish.tcl > $(FLOW_DIR)/finish.log 2>&1 || (tail -20 $(FLOW_DIR)/finish.log; exit 1)
	scripts/check_cells $(FLOW_DIR)/final.v --allow $(SRAM) --approved $(CELLS_DIR)/approved.txt

# HAND-OFF VIEWS
# Two OpenROAD sessions for each corner, parasitics then model, so that no view mixes corners,
# and one for each mode's SDC, which the functional session writes with the netlists and the
# abstract. make views then checks the abstract and the models against the layout.
MODES := func shift
CORNER_VIEWS := $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef $(VIEWS_DIR)/$(TOP)_$(corner).lib \
	$(VIEWS_DIR)/$(TOP)_$(corner)_early.lib)
MODE_VIEWS := $(foreach mode,$(MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
LAYOUT_VIEWS := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_power.v \
	$(VIEWS_DIR)/$(TOP)_spares.tsv
CELL_VIEWS := $(VIEWS_DIR)/cells/cell_list.py $(VIEWS_DIR)/cells/approved.txt $(VIEWS_DIR)/cells/excluded.tsv

views: $(CORNER_VIEWS) $(MODE_VIEWS) $(LAYOUT_VIEWS) $(CELL_VIEWS) scripts/check_views
	scripts/check_views $(VIEWS_DIR) --def $(FLOW_DIR)/final.def --odb $(FLOW_DIR)/final.odb --sdc $(FUNC_SDC) \
		$(foreach corner,$(CORNERS),--corner $(corner)) > $(VIEWS_DIR)/check_views.log 2>&1; \
		status=$$?; cat $(VIEWS_DIR)/check_views.log; exit $$status

$(VIEWS_DIR)/$(TOP)_%.spef: $(FLOW_DIR)/final.gds flow/views.tcl $(BACK_SETUP)
	@mkdir -p $(VIEWS_DIR)
	STEP=parasitics CORNER=$* $(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/views_$*_parasitics.log 2>&1 \
		|| (tail -20 $(VIEWS_DIR)/views_$*_parasitics.log; exit 1)

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_%.spef flow/views.tcl $(BACK_SETUP)
	STEP=model CORNER=$* $(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/views_$*_model.log 2>&1 \
		|| (tail -20 $(VIEWS_DIR)/views_$*_model.log; exit 1)

# The model session writes the early copy of the model as well.
$(VIEWS_DIR)/$(TOP)_%_early.lib: $(VIEWS_DIR)/$(TOP)_%.lib
	@test -f $@

$(MODE_VIEWS): $(VIEWS_DIR)/$(TOP)_%.sdc: $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef) \
		flow/handoff.tcl $(BACK_SETUP) $(SHIFT_SDC)
	MODE=$* $(OPENROAD) flow/handoff.tcl > $(VIEWS_DIR)/handoff_$*.log 2>&1 || (tail -20 $(VIEWS_DIR)/handoff_$*.log; exit 1)

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_power.v: $(VIEWS_DIR)/$(TOP)_func.sdc
	@test -f $@

$(VIEWS_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The spare list is written only when the routed spares match the plan.
$(VIEWS_DIR)/$(TOP)_spares.tsv: $(FLOW_DIR)/final.gds scripts/check_spares flow/spare_plan.txt
	@mkdir -p $(VIEWS_DIR)
	scripts/check_spares $(FLOW_DIR)/final.def --out $@

# The layout picture with the spare clusters marked, from the routed list.
.PHONY: spare-picture
spare-picture: $(FLOW_DIR)/spares.png

$(FLOW_DIR)/spares.png: $(VIEWS_DIR)/$(TOP)_spares.tsv flow/spare_picture.py
	klayout -zz -r flow/spare_picture.py -rd gds_file=$(FLOW_DIR)/final.gds -rd spare_list=$< -rd png_file=$@

# The floorplan picture with the cells coloured by unit, from the final DEF.
.PHONY: floorplan-picture
floorplan-picture: $(FLOW_DIR)/floorplan.png

$(FLOW_DIR)/floorplan.png: $(FLOW_DIR)/final.gds flow/floorplan_picture.py flow/picture_tools.py
	klayout -zz -r flow/floorplan_picture.py -rd def_file=$(FLOW_DIR)/final.def -rd lef_files="$(CELL_LEF) $(SRAM_LEF)" \
		-rd png_file=$@

# The clk tree picture with the registers coloured by clock arrival at slow, from the final
# database and its extraction.
.PHONY: tree-picture
tree-picture: $(FLOW_DIR)/tree.png

$(FLOW_DIR)/tree.png: $(VIEWS_DIR)/$(TOP)_slow.spef flow/tree_report.tcl flow/clock_procs.tcl flow/tree_picture.py \
		flow/picture_tools.py $(BACK_SETUP)
	DB=$(FLOW_DIR)/final.odb SPEF=$(VIEWS_DIR)/$(TOP)_slow.spef OUT=$(FLOW_DIR)/tree_registers.tsv \
		OUT_CELLS=$(FLOW_DIR)/tree_cells.tsv $(OPENROAD) flow/tree_report.tcl > $(FLOW_DIR)/tree_report.log 2>&1 \
		|| (tail -20 $(FLOW_DIR)/tree_report.log; exit 1)
	klayout -zz -r flow/tree_picture.py -rd def_file=$(FLOW_DIR)/final.def -rd lef_files="$(CELL_LEF) $(SRAM_LEF)" \
		-rd registers=$(FLOW_DIR)/tree_registers.tsv -rd cells=$(FLOW_DIR)/tree_cells.tsv -rd png_file=$@ \
		-rd title=$(FLOW_DIR)/final.odb

$(VIEWS_DIR)/cells/cell_list.py: scripts/cell_list.py
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/cells/%: $(CELLS_DIR)/approved.txt
	@mkdir -p $(@D)
	cp $(CELLS_DIR)/$* $@

# OWN CHECKS
check-cells-back: $(FLOW_DIR)/cts.odb $(FLOW_DIR)/eco.odb $(FLOW_DIR)/final.gds
	scripts/check_cells $(FLOW_DIR)/cts.odb --allow $(SRAM) --approved $(CELLS_DIR)/approved.txt
	scripts/check_cells $(FLOW_DIR)/eco.odb --allow $(SRAM) --approved $(CELLS_DIR)/approved.txt
	scripts/check_cells $(FLOW_DIR)/final.v --allow $(SRAM) --approved $(CELLS_DIR)/approved.txt

check-scan: $(FLOW_DIR)/final.gds
	scripts/check_scan $(FLOW_DIR)/final.v

# The bad cases must fail on an unknown control output: a ready flop without a reset, and the
# synthesized netlist with the build's done flag or the input credit count left without one. The
# credit count shows only once the build after reset ends.
RESET_X_NETLIST := $(FLOW_DIR)/synth.v
RESET_X_DIR := $(BUILD)/reset_x
check-reset-x: $(RESET_X_NETLIST)
	scripts/check_reset_x $(RESET_X_NETLIST)
	@mkdir -p $(RESET_X_DIR)
	scripts/check_reset_x tests/cases/reset_x_unreset_ready.v | tee $(RESET_X_DIR)/unreset_ready.log; \
		grep -q "^check_reset_x: FAIL, .*1 control output unknown" $(RESET_X_DIR)/unreset_ready.log
	sed -f tests/cases/reset_x_unreset_build_done.sed $(RESET_X_NETLIST) > $(RESET_X_DIR)/unreset_build_done.v
	! cmp -s $(RESET_X_NETLIST) $(RESET_X_DIR)/unreset_build_done.v
	scripts/check_reset_x $(RESET_X_DIR)/unreset_build_done.v | tee $(RESET_X_DIR)/unreset_build_done.log; \
		grep -q "^check_reset_x: FAIL, .*1 control output unknown" $(RESET_X_DIR)/unreset_build_done.log
	sed -f tests/cases/reset_x_unreset_credit.sed $(RESET_X_NETLIST) > $(RESET_X_DIR)/unreset_credit.v
	! cmp -s $(RESET_X_NETLIST) $(RESET_X_DIR)/unreset_credit.v
	scripts/check_reset_x $(RESET_X_DIR)/unreset_credit.v | tee $(RESET_X_DIR)/unreset_credit.log; \
		grep -q "^check_reset_x: FAIL, in_ready not high within .*1 control output unknown" $(RESET_X_DIR)/unreset_credit.log

check-clock-tree: $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
	scripts/check_clock_tree $(FLOW_DIR)/final.odb --mode func=$(FUNC_SDC) --mode shift=$(SHIFT_SDC) \
		--spef $(VIEWS_DIR)/$(TOP)_CORNER.spef --pending signoff/pending

check-tm2: $(FLOW_DIR)/final.gds
	scripts/check_tm2 $(FLOW_DIR)/final.gds

check-spares: $(VIEWS_DIR)/$(TOP)_spares.tsv
