# Ilvaite-CBG build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := part
.DELETE_ON_ERROR:

# Tools
NUM_CORES ?= 4
export NUM_CORES
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
RUN_TCL = $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit
RUN_PYTHON = $(OPENROAD) -python -no_splash -threads $(NUM_CORES) -exit
STAMP = $(PYTHON) flow/common/stamp.py
BUILD := build

# Give the tools a home where none is set: sign-off's layout extraction (magic) stops with a segmentation fault
# without one, which failed the partition's lvs in a release run started with HOME unset.
ifeq ($(strip $(HOME)),)
export HOME := $(abspath $(BUILD))/home
$(shell mkdir -p $(HOME))
endif

# Kit files that every stage reads
KIT_SCRIPTS := flow/common/kit.tcl flow/common/corners.tcl flow/common/rc.tcl flow/common/tracks.tcl flow/common/checks.tcl

# RTL of each level
PART_RTL := $(shell $(PYTHON) flow/common/rtl_files.py designs/cbg_part.json)
CHIP_RTL := $(shell $(PYTHON) flow/common/rtl_files.py design.json)

include flow/part/config.mk

PART := $(BUILD)/$(PART_DESIGN)

# The partition's stages run on threads of their own, so that the chip's thread count leaves its result unchanged
# (the detailed router's result depends on its thread count). Part-13 was built on 8.
PART_CORES ?= 8
$(PART)/%: override NUM_CORES = $(PART_CORES)
CHIP := $(BUILD)/cbg_chip

.PHONY: FORCE

# ---------------------------------------------------------------- synthesis

$(PART)/synth.stamp: FORCE
	@$(STAMP) $@ $(PART_RTL) flow/synth/synth.tcl flow/common/kit.tcl --value "$(CLOCK_PERIOD_PS)"

$(PART)/1_synth.v: $(PART)/synth.stamp
	@mkdir -p $(PART)/logs $(PART)/reports
	@echo "synth: $(PART_DESIGN)"
	DESIGN=$(PART_DESIGN) NETLIST=$@ REPORT_DIR=$(PART)/reports BLACKBOX_MODULES="" RTL_FILES="$(PART_RTL)" \
	  $(YOSYS) -q -c flow/synth/synth.tcl -l $(PART)/logs/1_synth.log
	@cat $(PART)/reports/synth_cells.txt

$(CHIP)/synth.stamp: FORCE
	@$(STAMP) $@ $(CHIP_RTL) flow/synth/synth.tcl flow/common/kit.tcl --value "$(CLOCK_PERIOD_PS)"

$(CHIP)/1_synth.v: $(CHIP)/synth.stamp
	@mkdir -p $(CHIP)/logs $(CHIP)/reports
	@echo "synth: cbg_chip with $(PART_DESIGN) as a black box"
	DESIGN=cbg_chip NETLIST=$@ REPORT_DIR=$(CHIP)/reports BLACKBOX_MODULES="$(PART_DESIGN)" RTL_FILES="$(CHIP_RTL)" \
	  $(YOSYS) -q -c flow/synth/synth.tcl -l $(CHIP)/logs/1_synth.log
	@cat $(CHIP)/reports/synth_cells.txt

.PHONY: synth part-synth chip-synth
part-synth: $(PART)/1_synth.v
chip-synth: $(CHIP)/1_synth.v
synth: part-synth chip-synth

# ---------------------------------------------------------------- partition floorplan

$(PART)/floorplan.stamp: $(PART)/1_synth.v FORCE
	@$(STAMP) $@ $< flow/part/floorplan.py flow/common/flow.py $(KIT_SCRIPTS) $(PART_SDC) flow/part/config.mk

$(PART)/2_1_floorplan.odb: $(PART)/floorplan.stamp
	@echo "floorplan: $(PART_DESIGN)"
	$(RUN_PYTHON) flow/part/floorplan.py $(PART)/1_synth.v $@ 2>&1 | tee $(PART)/logs/2_1_floorplan.log

$(PART)/scan.stamp: $(PART)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/part/scan.py flow/common/flow.py

$(PART)/2_2_scan.odb: $(PART)/scan.stamp
	@echo "scan: replace registers"
	$(RUN_PYTHON) flow/part/scan.py replace $(PART)/2_1_floorplan.odb $@ 2>&1 | tee $(PART)/logs/2_2_scan.log

.PHONY: part-floorplan
part-floorplan: $(PART)/2_2_scan.odb

# ---------------------------------------------------------------- partition power grid

$(PART)/pdn.stamp: $(PART)/2_2_scan.odb FORCE
	@$(STAMP) $@ $< flow/part/pdn.tcl $(KIT_SCRIPTS)

$(PART)/3_pdn.odb: $(PART)/pdn.stamp
	@echo "pdn: $(PART_DESIGN)"
	ODB_IN=$(PART)/2_2_scan.odb ODB_OUT=$@ \
	  $(RUN_TCL) flow/part/pdn.tcl 2>&1 | tee $(PART)/logs/3_pdn.log

.PHONY: part-pdn
part-pdn: $(PART)/3_pdn.odb

# ---------------------------------------------------------------- partition placement

$(PART)/global.stamp: $(PART)/3_pdn.odb FORCE
	@$(STAMP) $@ $< flow/part/global_place.tcl flow/part/scan.py flow/part/spares.py flow/common/flow.py $(KIT_SCRIPTS) $(PART_SDC) \
	  flow/part/config.mk

$(PART)/4_1_global.odb: $(PART)/global.stamp
	@echo "global placement: $(PART_DESIGN)"
	ODB_IN=$(PART)/3_pdn.odb ODB_OUT=$(PART)/4_1_global_unstitched.odb SDC_FILE=$(PART_SDC) REPORT_DIR=$(PART)/reports \
	  $(RUN_TCL) flow/part/global_place.tcl 2>&1 | tee $(PART)/logs/4_1_global.log
	@echo "scan: stitch chains by location"
	$(RUN_PYTHON) flow/part/scan.py stitch $(PART)/4_1_global_unstitched.odb $(PART)/4_1_global_stitched.odb 2>&1 \
	  | tee $(PART)/logs/4_1_stitch.log
	@echo "spares: add spare cell groups"
	REPORT_DIR=$(PART)/reports $(RUN_PYTHON) flow/part/spares.py $(PART)/4_1_global_stitched.odb $@ 2>&1 | tee $(PART)/logs/4_1_spares.log

$(PART)/place.stamp: $(PART)/4_1_global.odb FORCE
	@$(STAMP) $@ $< flow/part/place.tcl flow/part/report.tcl $(KIT_SCRIPTS) $(PART_SDC) flow/part/config.mk

$(PART)/4_place.odb: $(PART)/place.stamp
	@echo "placement: $(PART_DESIGN)"
	ODB_IN=$(PART)/4_1_global.odb ODB_OUT=$@ SDC_FILE=$(PART_SDC) REPORT_DIR=$(PART)/reports \
	  $(RUN_TCL) flow/part/place.tcl 2>&1 | tee $(PART)/logs/4_place.log

$(PART)/4_place.def: $(PART)/4_place.odb
	echo "read_db $<; write_def $@" | $(OPENROAD) -no_init -no_splash -exit > $(PART)/logs/4_place_def.log

$(PART)/place.png: $(PART)/4_place.def flow/part/image.py
	IMAGE_LEFS="$(shell tclsh <<< 'source flow/common/kit.tcl; puts "$$tech_lef $$cell_lef $$sram_lef"')" \
	  klayout -b -r flow/part/image.py -rd def_file=$< -rd out_file=$@ 2>&1 | tee $(PART)/logs/image.log

.PHONY: part-global part-place part-image part
part-global: $(PART)/4_1_global.odb
part-place: $(PART)/4_place.odb
part-image: $(PART)/place.png
part: part-place part-image

# ---------------------------------------------------------------- partition clock tree

include flow/part/route.mk

$(PART)/cts.stamp: $(PART)/4_place.odb FORCE
	@$(STAMP) $@ $< flow/part/cts.tcl flow/part/report.tcl $(KIT_SCRIPTS) $(PART_SDC) \
	  --value "$(CTS_CLUSTER_SIZE) $(CTS_BUF_DISTANCE) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(DATA_MAX_TRANSITION) \
	  $(CTS_DELAY_BUFFER) $(CTS_DELAY_STEP)"

$(PART)/5_cts.odb: $(PART)/cts.stamp
	@echo "clock tree: $(PART_DESIGN)"
	ODB_IN=$(PART)/4_place.odb ODB_OUT=$@ SDC_FILE=$(PART_SDC) REPORT_DIR=$(PART)/reports \
	  $(RUN_TCL) flow/part/cts.tcl 2>&1 | tee $(PART)/logs/5_cts.log

.PHONY: part-cts
part-cts: $(PART)/5_cts.odb

# ---------------------------------------------------------------- partition routing

$(PART)/grt.stamp: $(PART)/5_cts.odb FORCE
	@$(STAMP) $@ $< flow/part/global_route.tcl flow/part/report.tcl $(KIT_SCRIPTS) $(PART_SDC) --value "$(ROUTE_HOLD_MARGIN) $(SLEW_MARGIN) $(CAP_MARGIN) $(SRAM_INPUT_SLEW) $(SRAM_INPUT_BUFFER) $(DATA_MAX_TRANSITION)"

$(PART)/6_grt.odb: $(PART)/grt.stamp
	@echo "global route: $(PART_DESIGN)"
	ODB_IN=$(PART)/5_cts.odb ODB_OUT=$@ SDC_FILE=$(PART_SDC) REPORT_DIR=$(PART)/reports \
	  $(RUN_TCL) flow/part/global_route.tcl 2>&1 | tee $(PART)/logs/6_grt.log

$(PART)/route.stamp: $(PART)/6_grt.odb FORCE
	@$(STAMP) $@ $< flow/part/route.tcl flow/part/report.tcl $(KIT_SCRIPTS) $(PART_SDC) \
	  --value "$(DETAILED_ROUTE_END_ITERATION) $(ANTENNA_ROUNDS) $(FILL_CELLS)"

# The route stage also writes 7_route.odb, final.def and one SPEF per corner.
$(PART)/final.odb: $(PART)/route.stamp
	@echo "detailed route: $(PART_DESIGN)"
	ODB_IN=$(PART)/6_grt.odb ODB_OUT=$@ BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) REPORT_DIR=$(PART)/reports \
	  $(RUN_TCL) flow/part/route.tcl 2>&1 | tee $(PART)/logs/7_route.log

$(PART)/final.def $(foreach corner,slow typ fast,$(PART)/final_$(corner).spef): $(PART)/final.odb ;

.PHONY: part-grt part-route
part-grt: $(PART)/6_grt.odb
part-route: $(PART)/final.odb

# ---------------------------------------------------------------- partition GDS and views

PART_LEFS = $(shell tclsh <<< 'source flow/common/kit.tcl; puts "$$tech_lef $$cell_lef $$sram_lef"')

$(PART)/gds.stamp: $(PART)/final.def FORCE
	@$(STAMP) $@ $< flow/part/gds.py --value "$(PART_GDS_LIBRARIES) $(GDS_ALLOW_EMPTY)"

$(PART)/final.gds: $(PART)/gds.stamp
	@echo "gds: $(PART_DESIGN)"
	GDS_LEFS="$(PART_LEFS)" GDS_LIBRARIES="$(PART_GDS_LIBRARIES)" \
	  klayout -zz -r flow/part/gds.py -rd design_name=$(PART_DESIGN) -rd def_file=$(PART)/final.def -rd out_file=$@ 2>&1 \
	  | tee $(PART)/logs/8_gds.log

$(PART)/final.png: $(PART)/final.gds flow/part/layout_image.py
	klayout -b -r flow/part/layout_image.py -rd gds_file=$< -rd out_file=$@ 2>&1 | tee $(PART)/logs/final_image.log

$(PART)/views.stamp: $(PART)/final.odb FORCE
	@$(STAMP) $@ $< $(foreach corner,slow typ fast,$(PART)/final_$(corner).spef) flow/part/views.tcl flow/common/abstract_lef.tcl $(KIT_SCRIPTS) $(PART_SDC) \
	  --value "$(FILL_CELLS)"

$(PART)/cbg_part.lef: $(PART)/views.stamp
	@echo "views: abstract"
	ODB_IN=$(PART)/final.odb BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) VIEW=lef \
	  $(RUN_TCL) flow/part/views.tcl 2>&1 | tee $(PART)/logs/8_views_lef.log

# Write each timing model in a session of its own, so that no corner takes another's clock-to-output.
$(PART)/cbg_part_%.lib: $(PART)/views.stamp
	@echo "views: $* timing model"
	ODB_IN=$(PART)/final.odb BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) VIEW=$* \
	  $(RUN_TCL) flow/part/views.tcl 2>&1 | tee $(PART)/logs/8_views_$*.log

$(PART)/final.v: $(PART)/views.stamp
	@echo "views: netlist and constraints"
	ODB_IN=$(PART)/final.odb BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) VIEW=netlist \
	  $(RUN_TCL) flow/part/views.tcl 2>&1 | tee $(PART)/logs/8_views_netlist.log

$(PART)/final.sdc: $(PART)/final.v ;

PART_VIEWS := $(PART)/final.gds $(PART)/cbg_part.lef $(foreach corner,slow typ fast,$(PART)/cbg_part_$(corner).lib) \
  $(PART)/final.v $(PART)/final.sdc $(foreach corner,slow typ fast,$(PART)/final_$(corner).spef)

.PHONY: part-gds part-views part-final-image signoff-part
part-gds: $(PART)/final.gds
part-views: $(PART_VIEWS)
part-final-image: $(PART)/final.png

# Sign-off's cores and options (SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv)
PART_SIGNOFF_CORES ?= 6
CHIP_SIGNOFF_CORES ?= 12
SIGNOFF_RECORD ?=

signoff-part: $(PART_VIEWS)
	signoff run signoff/cbg_part.toml -j $(PART_SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/cbg_part.full

# ---------------------------------------------------------------- checks

.PHONY: check-floorplan early early-part early-chip bench bench-part bench-chip test-model ci clean-part

check-floorplan: $(PART)/4_place.odb $(PART)/1_synth.v
	$(RUN_PYTHON) scripts/check_floorplan.py $(PART)/1_synth.v $(PART)/4_place.odb

# Each level's function run includes the mutants and, from the RTL freeze on, coverage; each gets its own folder.
bench-part:
	signoff run signoff/cbg_part.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/cbg_part.function

bench-chip:
	signoff run signoff/cbg_chip.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/cbg_chip.function

bench: bench-part bench-chip

early-part: $(PART)/4_place.odb
	signoff run signoff/cbg_part.toml --early $<

early-chip: $(CHIP)/1_synth.v
	signoff run signoff/cbg_chip.toml --early $<

early: early-part early-chip

test-model:
	$(PYTHON) tests/test_model.py

ci: bench test-model part-place check-floorplan early check-relay-equiv check-gating-equiv check-gating-faults check-topmetal2-cases \
  check-topmetal2-early

clean-part:
	rm -rf $(PART)

# Chip level and the project's own checks
include flow/chip.mk
include flow/checks.mk
include flow/timing_checks.mk
include flow/results.mk
include flow/gating.mk

# ---------------------------------------------------------------- full sign-off

# Rebuild both levels to GDS, run the sign-off command at each, write the hand-off views, then the own checks on the
# chip. The partition's sign-off runs beside the chip's flow, which needs only its views. The chip's sign-off reads
# the partition's report (drc, lvs, power, ir and levels take the partition as a signed-off macro from it), so it
# starts once that run has ended: started beside it in run rel-2.1c, it found no report and failed those five checks.
# Each step is a make of its own, which reads the rules as the step starts. -k shows every failure in one run.
.PHONY: signoff
signoff:
	levels=0; $(MAKE) -k -j 2 signoff-part chip-gds || levels=$$?; \
	$(MAKE) chip-signoff || levels=$$?; \
	checks=0; $(MAKE) -k chip-views check-floorplan check-fourstate check-scan own-checks reset-slack bench-trace bench-trace-netlist || checks=$$?; \
	test $$levels -eq 0 -a $$checks -eq 0
