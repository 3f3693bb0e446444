# Release 1.2: change request CR-2 as a metal-only ECO on the release 1.1 database

# The released sources and the CR-1 patches stay as they are, so that the rules above rebuild the 1.0 and 1.1
# databases. CR-2's patches live in eco/cr2/, which the 1.1 rules never read; the copy in $(ECO2_SRC) takes CR-1's
# patches and then CR-2's.
ECO2_SRC := $(BUILD)/eco2
ECO2 := $(BUILD)/cbg_chip_eco2
ECO2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/cr2/*.patch))

# ---------------------------------------------------------------- patched sources

$(BUILD)/eco2_source.stamp: FORCE
	@$(STAMP) $@ $(ECO2_PATCHES) $(ECO_SOURCES) flow/eco/source.py

$(ECO2_SRC)/design.json: $(BUILD)/eco2_source.stamp
	$(PYTHON) flow/eco/source.py --out $(ECO2_SRC) $(ECO2_PATCHES)

.PHONY: eco2-source
eco2-source: $(ECO2_SRC)/design.json

# ---------------------------------------------------------------- synthesis of the CR-2 patched RTL, for equivalence

$(ECO2)/synth.stamp: $(BUILD)/eco2_source.stamp FORCE
	@$(STAMP) $@ $< flow/synth/synth.tcl flow/common/kit.tcl --value "$(CLOCK_PERIOD_PS)"

$(ECO2)/1_synth.v: $(ECO2)/synth.stamp $(ECO2_SRC)/design.json
	@mkdir -p $(ECO2)/logs $(ECO2)/reports
	@echo "synth: CR-2 patched cbg_chip with $(PART_DESIGN) as a black box"
	DESIGN=cbg_chip NETLIST=$@ REPORT_DIR=$(ECO2)/reports BLACKBOX_MODULES="$(PART_DESIGN)" \
	  RTL_FILES="$$($(PYTHON) flow/common/rtl_files.py $(ECO2_SRC)/design.json)" \
	  $(YOSYS) -q -c flow/synth/synth.tcl -l $(ECO2)/logs/1_synth.log
	@cat $(ECO2)/reports/synth_cells.txt

.PHONY: eco2-synth
eco2-synth: $(ECO2)/1_synth.v

# ---------------------------------------------------------------- function of the CR-2 patched RTL

.PHONY: bench-eco2
bench-eco2: $(ECO2_SRC)/design.json
	signoff run signoff/cbg_chip_eco2.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/cbg_chip_eco2.function

# ---------------------------------------------------------------- model of the CR-2 patched RTL

.PHONY: test-model-eco2
test-model-eco2: $(ECO2_SRC)/design.json
	$(PYTHON) $(ECO2_SRC)/tests/test_model.py

# ---------------------------------------------------------------- CR-2 bench on the revision 2 RTL

# The CR-2 bench beside the revision 2 RTL: the qevent and qevent_w1c runs must fail there, and every other run pass
ECO2_RELEASED := $(BUILD)/eco2_released
.PHONY: bench-eco2-released
bench-eco2-released:
	$(PYTHON) flow/eco/source.py --out $(ECO2_RELEASED) $(ECO_PATCHES) eco/cr2/cr2_bench.patch
	@mkdir -p $(BUILD)/signoff
	status=0; signoff run signoff/cbg_chip_eco2.toml -D eco_source=$(ECO2_RELEASED) --only bench -j $(NUM_CORES) \
	  --out $(BUILD)/signoff/cbg_chip_eco2.released > $(BUILD)/signoff/cbg_chip_eco2.released.log 2>&1 || status=$$?; \
	  cat $(BUILD)/signoff/cbg_chip_eco2.released.log; \
	  $(PYTHON) flow/eco2/released_bench.py --status $$status $(BUILD)/signoff/cbg_chip_eco2.released/report.json
