# Release 1.3: the held pixel of an early image close, as a metal-only ECO of release 1.2's routed layout

RELEASE_1_3 = $(BUILD)/release_1.3
RELEASE_1_3_DESIGN = $(BUILD)/release_1.3.json
RELEASE_1_3_PATCH = eco13/release_1.3.patch
SIGNOFF_CONFIG_1_3 = signoff/lic_engine_1g25_eco1.toml
ECO13_BUILD = $(BUILD)/eco13
ECO13_SYNTH_DIR = $(ECO13_BUILD)/synth
ECO13_SYNTH_NETLIST = $(ECO13_SYNTH_DIR)/lic_engine.v

.PHONY: release-1.3 synth-1.3 function-1.3 model-test-1.3 design-1.3

# Sources of release 1.3: release 1.2's copy with the patch of release 1.3, and a design description that states
# core_clk at 800 ps, as the grade's does
release-1.3: release-1.2
	rm -rf $(RELEASE_1_3).new
	mkdir -p $(RELEASE_1_3).new $(RELEASE_1_3)
	cp -r $(RELEASE_1_2)/. $(RELEASE_1_3).new/
	patch -d $(RELEASE_1_3).new -p1 --batch --forward --no-backup-if-mismatch -r - < $(RELEASE_1_3_PATCH)
	rsync -rc --delete $(RELEASE_1_3).new/ $(RELEASE_1_3)/
	rm -rf $(RELEASE_1_3).new
	$(PYTHON) eco/relocate_design.py $(RELEASE_1_3) --out $(RELEASE_1_3_DESIGN).copy
	$(PYTHON) grade/design.py $(RELEASE_1_3_DESIGN).copy --out $(RELEASE_1_3_DESIGN).new
	rm $(RELEASE_1_3_DESIGN).copy
	@if cmp -s $(RELEASE_1_3_DESIGN).new $(RELEASE_1_3_DESIGN); then rm $(RELEASE_1_3_DESIGN).new; \
	else mv $(RELEASE_1_3_DESIGN).new $(RELEASE_1_3_DESIGN); fi

# Synthesis of release 1.3 with the grade's script and constraints at 800 ps: the netlist that the equivalence check
# compares the ECO layout with
synth-1.3: release-1.3
	$(MAKE) --no-print-directory -f grade/layout.mk BUILD=$(ECO13_BUILD) DESIGN_JSON=$(RELEASE_1_3_DESIGN) synth

# Lock, design, bench, coverage and mutant checks of release 1.3 at 800 ps
function-1.3: release-1.3
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_3) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/function_1.3

design-1.3: release-1.3
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_3) --only lock,design -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/design_1.3

model-test-1.3: release-1.3
	cd $(RELEASE_1_3) && $(MAKE) --no-print-directory -f model/model.mk model-test
