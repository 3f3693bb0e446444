# Release 1.1: change request CR-1 as an ECO on the release 1.0 chip

# The released sources stay as they are, so that the chip stages above rebuild the 1.0 database. Every change of
# CR-1 is a patch in eco/, applied to a copy in $(ECO_SRC).
ECO_SRC := $(BUILD)/eco
ECO := $(BUILD)/cbg_chip_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(CHIP_RTL) $(sort $(wildcard tb/*.sv)) $(CHIP_SDC) $(sort $(wildcard model/*.py)) \
  $(sort $(wildcard tests/*.py)) design.json

# ---------------------------------------------------------------- patched sources

$(BUILD)/eco_source.stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_SOURCES) flow/eco/source.py

$(ECO_SRC)/design.json: $(BUILD)/eco_source.stamp
	$(PYTHON) flow/eco/source.py --out $(ECO_SRC) $(ECO_PATCHES)

.PHONY: eco-source
eco-source: $(ECO_SRC)/design.json

# ---------------------------------------------------------------- synthesis of the patched RTL, for equivalence

$(ECO)/synth.stamp: $(BUILD)/eco_source.stamp FORCE
	@$(STAMP) $@ $< flow/synth/synth.tcl flow/common/kit.tcl --value "$(CLOCK_PERIOD_PS)"

$(ECO)/1_synth.v: $(ECO)/synth.stamp $(ECO_SRC)/design.json
	@mkdir -p $(ECO)/logs $(ECO)/reports
	@echo "synth: patched cbg_chip with $(PART_DESIGN) as a black box"
	DESIGN=cbg_chip NETLIST=$@ REPORT_DIR=$(ECO)/reports BLACKBOX_MODULES="$(PART_DESIGN)" \
	  RTL_FILES="$$($(PYTHON) flow/common/rtl_files.py $(ECO_SRC)/design.json)" \
	  $(YOSYS) -q -c flow/synth/synth.tcl -l $(ECO)/logs/1_synth.log
	@cat $(ECO)/reports/synth_cells.txt

.PHONY: eco-synth
eco-synth: $(ECO)/1_synth.v

# ---------------------------------------------------------------- the ECO stage

# One stage on the 1.0 chip's final database: the CR-1 patch, its register on the core tree, reset tree and chain,
# the spare groups, the routes of the touched nets, diodes where they are needed, and the refill (flow/eco/cr1.py).
ECO_SDC := $(ECO_SRC)/constraints/cbg_chip.sdc
ECO_CORES ?= 8
ECO_ROUTE_END_ITERATION ?= 8

$(ECO)/eco.stamp: $(CHIP)/6_final.odb $(ECO_SDC) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/eco/cr1.py flow/eco/sites.py flow/eco/spares.py flow/chip/views.tcl \
	  $(CHIP_SCRIPTS) --value "$(ECO_ROUTE_END_ITERATION)"

$(ECO)/6_final.odb: $(ECO)/eco.stamp
	@mkdir -p $(ECO)/logs $(ECO)/reports
	@echo "eco: CR-1 on $(CHIP)/6_final.odb with $(ECO_CORES) threads"
	$(CHIP_RUN) THREADS=$(ECO_CORES) ODB_IN=$(CHIP)/6_final.odb ODB_OUT=$@ SDC_FILE=$(ECO_SDC) REPORT_DIR=$(ECO)/reports \
	  ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) \
	  $(OPENROAD) -python -no_splash -threads $(ECO_CORES) -exit flow/eco/cr1.py 2>&1 | tee $(ECO)/logs/eco.log

$(ECO)/6_final.def: $(ECO)/6_final.odb ;

$(ECO_SDC): $(ECO_SRC)/design.json ;

# Extract the ECO'd chip
$(ECO)/6_final_slow.spef $(ECO)/6_final_fast.spef: $(ECO)/6_final.odb flow/chip/extract.tcl
	@echo "extraction: ECO'd chip"
	CHIP_BUILD=$(ECO) THREADS=$(NUM_CORES) ODB_IN=$(ECO)/6_final.odb STAGE=6_final $(RUN_TCL) flow/chip/extract.tcl 2>&1 \
	  | tee $(ECO)/logs/6_extract.log

$(ECO)/6_final_typ.spef: $(ECO)/6_final_slow.spef ;

# Stream the ECO'd chip as the 1.0 chip is streamed: routed DEF, partitions, seal ring and fill
$(ECO)/gds.stamp: $(ECO)/6_final.def FORCE
	@$(STAMP) $@ $< $(CHIP_PART_GDS) flow/chip/gds.py flow/chip/fill.py --value "$(CHIP_GDS_LIBRARIES) $(GDS_ALLOW_EMPTY)"

$(ECO)/6_final.gds: $(ECO)/gds.stamp
	@echo "gds: ECO'd chip with $(CHIP_PART_GDS)"
	GDS_LEFS="$(CHIP_LEFS)" GDS_LIBRARIES="$(CHIP_GDS_LIBRARIES)" PART_GDS=$(CHIP_PART_GDS) GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	  klayout -zz -r flow/chip/gds.py -rd def_file=$(ECO)/6_final.def -rd out_file=$(ECO)/6_final_unsealed.gds 2>&1 \
	  | tee $(ECO)/logs/6_gds.log
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(CHIP_KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(CHIP_KLAYOUT_TECH)/tech/scripts/sealring.py \
	  $$(awk '/^DIEAREA/ {print "-rd width=" $$8 / 1000 " -rd height=" $$7 / 1000; exit}' $(ECO)/6_final.def) \
	  -rd input=$(ECO)/6_final_unsealed.gds -rd output=$(ECO)/6_final_sealed.gds 2>&1 | tee $(ECO)/logs/6_sealring.log
	@test -s $(ECO)/6_final_sealed.gds
	PDK=ihp-sg13g2 klayout -zz -r flow/chip/fill.py -rd input=$(ECO)/6_final_sealed.gds -rd output=$@ 2>&1 \
	  | tee $(ECO)/logs/6_fill.log
	@test -s $@

.PHONY: eco eco-gds eco-signoff
eco: $(ECO)/6_final.odb
eco-gds: $(ECO)/6_final.gds

eco-signoff: $(ECO)/6_final.gds $(ECO)/1_synth.v
	signoff run signoff/cbg_chip_eco.toml -j $(CHIP_SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/cbg_chip_eco.full

# Layout picture of the ECO'd chip with the patch (red) and the spares (blue) marked
$(ECO)/final.png: $(ECO)/6_final.def flow/eco/image.py
	@echo "image: $@"
	IMAGE_LEFS="$(CHIP_LEFS)" klayout -b -r flow/eco/image.py -rd def_file=$< -rd out_file=$@ \
	  -rd cells_report=$(ECO)/reports/eco_cells.rpt -rd spares_report=$(ECO)/reports/eco_spare_cells.rpt 2>&1 \
	  | tee $(ECO)/logs/final_image.log

.PHONY: eco-image
eco-image: $(ECO)/final.png

# ---------------------------------------------------------------- function of the patched RTL

# The patched bench, coverage and mutants, as for the released chip
bench-eco: $(ECO_SRC)/design.json
	signoff run signoff/cbg_chip_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/cbg_chip_eco.function

# The patched bench on the released RTL: the QEVENT run must fail there, and every other run pass
ECO_RELEASED := $(BUILD)/eco_released
.PHONY: bench-eco-released
bench-eco-released: $(ECO_SRC)/design.json
	$(PYTHON) flow/eco/source.py --out $(ECO_RELEASED) eco/cr1_bench.patch
	@mkdir -p $(BUILD)/signoff
	status=0; signoff run signoff/cbg_chip_eco.toml -D eco_source=$(ECO_RELEASED) --only bench \
	  --out $(BUILD)/signoff/cbg_chip_eco.released > $(BUILD)/signoff/cbg_chip_eco.released.log 2>&1 || status=$$?; \
	  cat $(BUILD)/signoff/cbg_chip_eco.released.log; \
	  $(PYTHON) flow/eco/released_bench.py --status $$status $(BUILD)/signoff/cbg_chip_eco.released/report.json

# The model's tests, released and patched
.PHONY: test-model
test-model: $(ECO_SRC)/design.json
	$(PYTHON) tests/test_model.py
	$(PYTHON) $(ECO_SRC)/tests/test_model.py
