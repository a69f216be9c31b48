# METAL-ONLY ECO TRIAL
# Included by the Makefile after the back half. The released RTL, bench, model, cases,
# constraints and documents are copied with the trial's patch applied, the copy is synthesized as
# the main build is, the change list comes from the released and the new netlists, and the change
# is made on the released layout with spare cells and metal alone.
TRIAL_DIR := $(BUILD)/trial
TRIAL_SRC := $(TRIAL_DIR)/src
TRIAL_FLOW := $(TRIAL_DIR)/flow
TRIAL_PATCH := eco/trial.patch
TRIAL_COPIED := design.json $(sort $(shell find rtl model tests tb constraints doc -type f -not -path '*/__pycache__/*'))
export TRIAL_FLOW

.PHONY: trial trial-source trial-synth trial-timing trial-signoff trial-mutant

trial-source: $(TRIAL_DIR)/design.json
trial-synth: $(TRIAL_FLOW)/synth.v
trial: $(TRIAL_FLOW)/final.gds $(TRIAL_FLOW)/timing.txt

$(call hashed,$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.v): $(FLOW_DIR)/final.gds
$(call hashed,$(TRIAL_DIR)/src.sha256): $(TRIAL_DIR)/src.sha256
$(call hashed,$(TRIAL_FLOW)/synth.v): $(TRIAL_FLOW)/synth.v
$(call hashed,$(TRIAL_FLOW)/changes.json): $(TRIAL_FLOW)/changes.json
$(call hashed,$(TRIAL_FLOW)/final.odb): $(TRIAL_FLOW)/final.gds

# PATCHED COPY
# The copy is made afresh each time and hashed file by file, so that synthesis follows the
# content of the patched sources and not the date of the copy. Sign-off runs the bench from the
# project's root, so the copy's bench is pointed at the copy's cases, which the patch may change.
$(TRIAL_DIR)/src.sha256: $(call hashed,flow/trial.mk $(TRIAL_PATCH) $(TRIAL_COPIED))
	rm -rf $(TRIAL_SRC)
	mkdir -p $(TRIAL_SRC)
	cp --parents $(TRIAL_COPIED) $(TRIAL_SRC)
	patch -p1 --forward --no-backup-if-mismatch -d $(TRIAL_SRC) -i $(abspath $(TRIAL_PATCH))
	grep -q '"tests/cases/"' $(TRIAL_SRC)/tb/renderer_tb.sv \
		|| (echo "trial: the bench no longer names tests/cases/, so its cases can't be moved to the copy"; exit 1)
	sed -i 's|"tests/cases/"|"$(TRIAL_SRC)/tests/cases/"|' $(TRIAL_SRC)/tb/renderer_tb.sv
	cd $(TRIAL_SRC) && find . -type f | sort | xargs sha256sum > $(abspath $@)

# Sign-off runs from the project's root, so the trial's design description names the copy's
# files by their path from there.
$(TRIAL_DIR)/design.json: $(TRIAL_DIR)/src.sha256
	$(PYTHON) -c 'import json, sys; \
		source = sys.argv[1]; design = json.load(open(source + "/design.json")); \
		inside = lambda paths: [source + "/" + path for path in paths]; \
		design["files"] = inside(design["files"]); design["inc"] = inside(design["inc"]); \
		bench = design["bench"]; bench["files"] = inside(bench["files"]); \
		bench["inc"] = inside(bench["inc"]); bench["data"] = inside(bench["data"]); \
		design["spec"] = source + "/" + design["spec"]; design["model"] = source + "/" + design["model"]; \
		design["flow"]["sdc"] = inside(design["flow"]["sdc"]); \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $(TRIAL_SRC) $@

# SYNTHESIS OF THE COPY
# The main build's script and settings, with the copy's RTL and the trial's own folder.
$(TRIAL_FLOW)/synth.v: $(TRIAL_DIR)/design.json $(call hashed,$(TRIAL_DIR)/src.sha256 flow/synth.tcl \
		$(CELLS_DIR)/dont_use.txt $(SLOW_LIBERTY) $(SRAM_SLOW_LIBERTY))
	@mkdir -p $(TRIAL_FLOW)
	FLOW_DIR=$(TRIAL_FLOW) RTL_FILES="$$($(PYTHON) -c "import json; print(' '.join(json.load(open('$<'))['files']))")" \
		yosys -c flow/synth.tcl > $(TRIAL_FLOW)/synth.log 2>&1 || (tail -20 $(TRIAL_FLOW)/synth.log; exit 1)
	scripts/check_cells $@ --allow $(SRAM) --approved $(CELLS_DIR)/approved.txt

# CHANGE LIST
$(TRIAL_FLOW)/changes.json: $(call hashed,$(FLOW_DIR)/final.v $(TRIAL_FLOW)/synth.v $(wildcard scripts/eco_patch))
	@test -x scripts/eco_patch || (echo "trial: scripts/eco_patch is missing, so there is no change list"; exit 1)
	scripts/eco_patch --work $(TRIAL_FLOW)/eco_patch --base $(FLOW_DIR)/final.v --new $(TRIAL_FLOW)/synth.v --out $@ \
		> $(TRIAL_FLOW)/eco_patch.log 2>&1 || (tail -20 $(TRIAL_FLOW)/eco_patch.log; exit 1)

# METAL-ONLY CHANGE ON THE RELEASED LAYOUT
$(TRIAL_FLOW)/final.gds: $(call hashed,$(FLOW_DIR)/final.odb $(TRIAL_FLOW)/changes.json flow/metal_eco.tcl \
		flow/eco_procs.tcl flow/spare_check.tcl flow/stream.py flow/picture.py $(BACK_SETUP))
	@mkdir -p $(TRIAL_FLOW)
	CHANGES=$(TRIAL_FLOW)/changes.json $(OPENROAD) flow/metal_eco.tcl > $(TRIAL_FLOW)/metal_eco.log 2>&1 \
		|| (tail -20 $(TRIAL_FLOW)/metal_eco.log; exit 1)
	scripts/check_cells $(TRIAL_FLOW)/final.v --allow $(SRAM) --approved $(CELLS_DIR)/approved.txt

# TIMING AGAINST THE RELEASE
# Each layout is extracted one corner a session. Setup is read at slow and hold at fast.
TRIAL_TIMING := $(foreach layout,base trial,$(foreach corner,slow fast,$(TRIAL_FLOW)/timing_$(layout)_$(corner).txt))

$(TRIAL_FLOW)/timing_base_%.txt: $(call hashed,$(FLOW_DIR)/final.odb flow/trial_timing.tcl $(BACK_SETUP))
	@mkdir -p $(TRIAL_FLOW)
	LABEL=base LAYOUT=$(FLOW_DIR)/final.odb CORNER=$* REPORT=$@ $(OPENROAD) flow/trial_timing.tcl \
		> $(TRIAL_FLOW)/timing_base_$*.log 2>&1 || (tail -20 $(TRIAL_FLOW)/timing_base_$*.log; exit 1)

$(TRIAL_FLOW)/timing_trial_%.txt: $(call hashed,$(TRIAL_FLOW)/final.odb flow/trial_timing.tcl $(BACK_SETUP))
	LABEL=trial LAYOUT=$(TRIAL_FLOW)/final.odb CORNER=$* REPORT=$@ $(OPENROAD) flow/trial_timing.tcl \
		> $(TRIAL_FLOW)/timing_trial_$*.log 2>&1 || (tail -20 $(TRIAL_FLOW)/timing_trial_$*.log; exit 1)

$(TRIAL_FLOW)/timing.txt: $(TRIAL_TIMING)
	cat $^ | tee $@

trial-timing: $(TRIAL_FLOW)/timing.txt

# SIGN-OFF OF THE TRIAL
trial-signoff: $(TRIAL_DIR)/design.json $(TRIAL_FLOW)/final.gds
	signoff run signoff/$(TOP)_trial.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# MUTANT OF THE TRIAL CHANGE
# The trial's bench must fail on its own change undone: a copy of the patched sources with
# LATE_SWAP set again at the first late start of frame. Sign-off's bench runs on the copy, whose
# design description names the copy's files. The target fails unless that run fails with a
# bench run's own BENCH FAIL, so that a bench that can't be built does not count. The copy's
# bench still reads the trial's cases, which the mutant leaves as they are.
TRIAL_MUTANT := tests/cases/trial_late_swap_first.patch
TRIAL_MUTANT_DIR := $(BUILD)/trial-mutant

trial-mutant: $(TRIAL_DIR)/design.json
	rm -rf $(TRIAL_MUTANT_DIR)
	mkdir -p $(TRIAL_MUTANT_DIR)
	cp -r $(TRIAL_SRC) $(TRIAL_MUTANT_DIR)/src
	patch -p1 --forward --no-backup-if-mismatch -d $(TRIAL_MUTANT_DIR)/src -i $(abspath $(TRIAL_MUTANT))
	sed 's|"$(TRIAL_SRC)/|"$(TRIAL_MUTANT_DIR)/src/|g' $(TRIAL_DIR)/design.json > $(TRIAL_MUTANT_DIR)/design.json
	signoff run signoff/$(TOP)_trial.toml -D trial=$(TRIAL_MUTANT_DIR) --only bench -j $(THREADS) \
		--out $(BUILD)/signoff/trial-mutant > $(TRIAL_MUTANT_DIR)/bench.log 2>&1; \
		cat $(TRIAL_MUTANT_DIR)/bench.log; \
		grep -q "SIGNOFF FAIL" $(TRIAL_MUTANT_DIR)/bench.log && grep -q "fail run/.*BENCH FAIL" $(TRIAL_MUTANT_DIR)/bench.log
