TOP := renderer
BUILD := build
FLOW_DIR := $(BUILD)/flow
CELLS_DIR := $(BUILD)/cells
HASH_DIR := $(FLOW_DIR)/hash
THREADS := 8
PYTHON := python3

# KIT VIEWS
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF := $(KIT)/sg13g2_sram/lef/$(SRAM).lef
SLOW_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_SLOW_LIBERTY := $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_FAST_LIBERTY := $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
KIT_VIEWS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(SLOW_LIBERTY) $(FAST_LIBERTY) \
	$(SRAM_SLOW_LIBERTY) $(SRAM_FAST_LIBERTY)

# DESIGN
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
CLOCK_PERIOD_PS := 7143

export TOP FLOW_DIR CELLS_DIR THREADS RTL_FILES FUNC_SDC SHIFT_SDC CLOCK_PERIOD_PS
export TECH_LEF CELL_LEF SRAM_LEF SLOW_LIBERTY FAST_LIBERTY SRAM_SLOW_LIBERTY SRAM_FAST_LIBERTY
export FLOW_SCRIPTS := flow

.PHONY: cells synth floorplan place picture check_cells check_floorplan early FORCE

cells: $(CELLS_DIR)/approved.txt
synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb
picture: $(FLOW_DIR)/place.png

# CONTENT HASHES
# A stage reruns when the content of one of its inputs changes. Each input has a hash file that
# is rewritten only when the hash differs, so its date moves with its content alone.
hashed = $(foreach file,$(1),$(HASH_DIR)$(abspath $(file)).sha256)

$(HASH_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum /$* | cmp -s - $@ || sha256sum /$* > $@

$(call hashed,$(CELLS_DIR)/dont_use.txt $(CELLS_DIR)/dont_use.tcl): $(CELLS_DIR)/approved.txt
$(call hashed,$(FLOW_DIR)/synth.v): $(FLOW_DIR)/synth.v
$(call hashed,$(FLOW_DIR)/floorplan.odb): $(FLOW_DIR)/floorplan.odb

# CELL LIST
$(CELLS_DIR)/approved.txt: $(call hashed,scripts/cell_list.py $(SLOW_LIBERTY))
	$(PYTHON) scripts/cell_list.py $(SLOW_LIBERTY) --out $(CELLS_DIR)

# SYNTHESIS
$(FLOW_DIR)/synth.v: $(call hashed,design.json $(RTL_FILES) flow/synth.tcl $(CELLS_DIR)/dont_use.txt \
		$(SLOW_LIBERTY) $(SRAM_SLOW_LIBERTY))
	@mkdir -p $(FLOW_DIR)
	yosys -c flow/synth.tcl > $(FLOW_DIR)/synth.log 2>&1 || (tail -20 $(FLOW_DIR)/synth.log; exit 1)
	scripts/check_cells $@ --allow $(SRAM) --approved $(CELLS_DIR)/approved.txt

# FLOORPLAN
$(FLOW_DIR)/floorplan.odb: $(call hashed,$(FLOW_DIR)/synth.v flow/floorplan.tcl flow/corners.tcl \
		$(FUNC_SDC) $(CELLS_DIR)/dont_use.tcl $(KIT_VIEWS))
	openroad -no_init -no_splash -exit flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 \
		|| (tail -20 $(FLOW_DIR)/floorplan.log; exit 1)

# PLACEMENT
$(FLOW_DIR)/place.odb: $(call hashed,$(FLOW_DIR)/floorplan.odb flow/place.tcl flow/macro_pins.tcl flow/scan.tcl flow/corners.tcl \
		$(FUNC_SDC) $(SHIFT_SDC) $(CELLS_DIR)/dont_use.tcl $(KIT_VIEWS))
	openroad -no_init -no_splash -exit flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 \
		|| (tail -20 $(FLOW_DIR)/place.log; exit 1)
	scripts/check_cells $@ --allow $(SRAM) --approved $(CELLS_DIR)/approved.txt

# Layout picture of the placement, drawn from the DEF in batch mode.
$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.odb flow/place_picture.py
	klayout -b -r flow/place_picture.py -rd def_file=$(FLOW_DIR)/place.def -rd png_file=$@ \
		-rd lef_files="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)"

# CHECKS
check_cells: $(FLOW_DIR)/synth.v
	scripts/check_cells $(FLOW_DIR)/synth.v --allow $(SRAM) --approved $(CELLS_DIR)/approved.txt

check_floorplan: $(FLOW_DIR)/place.odb
	scripts/check_floorplan $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/place.odb

early: $(FLOW_DIR)/place.odb
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/place.odb --out $(FLOW_DIR)/early

include flow/back.mk
include flow/trial.mk

# CONTINUOUS INTEGRATION
# Function checks with mutants, the flow through placement with its own checks, and the early
# sign-off of the placed database.
.PHONY: ci reference-model function-check early-check signoff own-checks

reference-model:
	$(PYTHON) model/check_model.py tests/cases/*.stim

function-check:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci-function

# Each check runs on its own, and the closing line counts them by their exit codes, so a
# failing check neither hides the others nor lets the run end without a count.
CI_CHECKS := reference-model function-check place check_floorplan check-reset-x check-fifo check-compare early-check

early-check: $(FLOW_DIR)/place.odb
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/place.odb -j $(THREADS) --out $(BUILD)/signoff/ci-early

ci:
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "ci: $$check failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# Every stage to GDS, the hand-off views, the whole sign-off run and the project's own checks.
own-checks: check-cells-back check-scan check-reset-x check-clock-tree check-tm2 check-equiv check-fifo check-spares check-compare

# EQUIVALENCE WITH THE FROZEN RTL
# The register file and the pixel input were rewritten after the freeze without a change of
# function, and both are proven against the frozen commit. The pixel input has since taken the
# frame-end, blanking and geometry repairs, so its frozen side gets the same repairs written in the
# frozen structure. The check must fail on a broken copy.
FROZEN_RTL := b56496d
.PHONY: check-equiv
check-equiv:
	scripts/check_equiv --top renderer_registers --param SPRITE_SLOTS=4 --old $(FROZEN_RTL) --out $(BUILD)/equiv/registers
	scripts/check_equiv --top renderer_pixel_input --old $(FROZEN_RTL) \
		--old-patch tests/cases/equiv_frozen_pixel_repair.patch --unmatched line_start \
		--unmatched predicted_end --unmatched idle_end --out $(BUILD)/equiv/pixel_input
	scripts/check_equiv --top renderer_registers --param SPRITE_SLOTS=4 --old $(FROZEN_RTL) \
		--patch tests/cases/equiv_wrong_reset.patch --out $(BUILD)/equiv/registers_bad \
		| tee $(BUILD)/equiv/registers_bad.log; \
		grep -q "check_equiv: FAIL, [0-9]* of [0-9]* points unproven" $(BUILD)/equiv/registers_bad.log

# The output FIFO was restructured for the port cones, and the frozen and current copies are run
# side by side on the same random traffic.
.PHONY: check-fifo
check-fifo:
	@mkdir -p $(BUILD)/fifo
	scripts/check_fifo --old $(FROZEN_RTL) --out $(BUILD)/fifo/current
	scripts/check_fifo --old $(FROZEN_RTL) --patch tests/cases/fifo_wrong_pointer.patch --cycles 50000 \
		--out $(BUILD)/fifo/wrong_pointer | tee $(BUILD)/fifo/wrong_pointer.log; \
		grep -q "check_fifo: FAIL, seed [0-9]*: [0-9]* cycles where the two FIFOs differ" $(BUILD)/fifo/wrong_pointer.log

# The whole block of release 1.2 and the current RTL run side by side on every bench case and on
# random traffic, and their ports are compared in every cycle. Release 1.2's side carries the
# frame-end, late-rebuild gain, blanking and geometry repairs, the only change of function since.
# The check must fail on a broken copy.
RELEASE_RTL := 3a1bf7f
RELEASE_REPAIR := tests/cases/compare_release_repair.patch
.PHONY: check-compare
check-compare:
	@mkdir -p $(BUILD)/compare
	scripts/check_compare --old $(RELEASE_RTL) --old-patch $(RELEASE_REPAIR) -j $(THREADS) --out $(BUILD)/compare/current
	scripts/check_compare --old $(RELEASE_RTL) --old-patch $(RELEASE_REPAIR) -j $(THREADS) \
		--patch tests/cases/compare_wrong_vertex.patch \
		--out $(BUILD)/compare/wrong_vertex | tee $(BUILD)/compare/wrong_vertex.log; \
		grep -q "check_compare: FAIL, [0-9]* of [0-9]* runs, first .*: [0-9]* cycles where the ports differ" \
		$(BUILD)/compare/wrong_vertex.log

# The sign-off run goes ahead when an own check fails, and make still fails at the end. The
# metal-only ECO trial is built on the released layout and judged after the main run, so that it
# never holds up the main verdict. Its run ends OPEN with exit 0 while every failure stands in
# signoff/pending, and a FAIL, or a trial that can't be built, fails make at the end.
# SIGNOFF_FLAGS=--record writes both runs' figures to runs/signoff.csv, from a development build of
# the commit that a clean run then reproduces.
SIGNOFF_FLAGS :=
export SIGNOFF_FLAGS
signoff: finish views
	status=0; $(MAKE) -k own-checks || status=1; \
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) trial || status=1; \
	$(MAKE) trial-signoff || status=1; \
	exit $$status
