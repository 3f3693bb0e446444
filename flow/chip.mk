# Chip flow

CHIP_SDC := constraints/cbg_chip.sdc
CHIP_PART_ODB ?= $(PART)/4_place.odb
CHIP_SCRIPTS := flow/chip/kit.tcl $(KIT_SCRIPTS)
CHIP_LEFS = $(shell CHIP_BUILD=$(CHIP) CHIP_PART_VIEWS=$(CHIP_PART_VIEWS) tclsh flow/chip/lefs.tcl)
CHIP_RUN = CHIP_BUILD=$(CHIP) CHIP_PART_VIEWS=$(CHIP_PART_VIEWS) THREADS=$(NUM_CORES) DATA_MAX_TRANSITION=$(CHIP_DATA_MAX_TRANSITION)

# Transition limit of the data nets in every repair stage, in ns: about an eighth of the CLK_CORE period
CHIP_DATA_MAX_TRANSITION ?= 1.0

# Partition views: the partition's own hand-off views, or for trials the abstracts below (CHIP_PART_VIEWS=$(CHIP)/part)
CHIP_PART_VIEWS ?= $(PART)

# ---------------------------------------------------------------- partition views

# Stand-in partition with the fixed ports and the planned size, for trials before the partition is placed
$(CHIP)/part/cbg_part_standin.odb: rtl/cbg_part.sv flow/chip/part_standin.tcl flow/part/config.mk
	@mkdir -p $(CHIP)/logs
	@echo "stand-in: cbg_part"
	$(CHIP_RUN) PART_WIDTH=$(CORE_ASPECT_WIDTH) PART_HEIGHT=$(CORE_ASPECT_HEIGHT) \
	  $(RUN_TCL) flow/chip/part_standin.tcl 2>&1 | tee $(CHIP)/logs/part_standin.log

$(CHIP)/part/views.stamp: $(CHIP_PART_ODB) FORCE
	@$(STAMP) $@ $< flow/chip/abstract.tcl flow/common/abstract_lef.tcl $(CHIP_SCRIPTS) $(PART_SDC)

$(CHIP)/part/cbg_part.lef: $(CHIP)/part/views.stamp
	@mkdir -p $(CHIP)/logs
	@echo "abstract: $@ from $(CHIP_PART_ODB)"
	$(CHIP_RUN) CHIP_PART_VIEWS=$(CHIP)/part PART_ODB=$(CHIP_PART_ODB) VIEW=lef $(RUN_TCL) flow/chip/abstract.tcl 2>&1 | tee $(CHIP)/logs/abstract_lef.log

# Write each timing view in a session of its own, so that no corner takes another's clock-to-output.
$(CHIP)/part/cbg_part_%.lib: $(CHIP)/part/views.stamp
	@mkdir -p $(CHIP)/logs
	@echo "abstract: $@ from $(CHIP_PART_ODB)"
	$(CHIP_RUN) CHIP_PART_VIEWS=$(CHIP)/part PART_ODB=$(CHIP_PART_ODB) VIEW=$* $(RUN_TCL) flow/chip/abstract.tcl 2>&1 | tee $(CHIP)/logs/abstract_$*.log

CHIP_ABSTRACTS := $(CHIP)/part/cbg_part.lef $(foreach corner,slow typ fast,$(CHIP)/part/cbg_part_$(corner).lib)
CHIP_VIEWS := $(CHIP_PART_VIEWS)/cbg_part.lef $(foreach corner,slow typ fast,$(CHIP_PART_VIEWS)/cbg_part_$(corner).lib)

.PHONY: chip-part-abstracts chip-standin
chip-part-abstracts: $(CHIP_ABSTRACTS)
chip-standin: $(CHIP)/part/cbg_part_standin.odb
	$(MAKE) chip-part-abstracts CHIP_PART_ODB=$(CHIP)/part/cbg_part_standin.odb CHIP_PART_VIEWS=$(CHIP)/part

# ---------------------------------------------------------------- floorplan

# Placement density allowed in the vertical channel away from the merge, in percent
CHIP_CENTRE_DENSITY ?= 10

$(CHIP)/floorplan.stamp: $(CHIP)/1_synth.v $(firstword $(CHIP_VIEWS)) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/chip/floorplan.py flow/chip/padring.py $(CHIP_SCRIPTS) --value "$(CHIP_CENTRE_DENSITY)"

$(CHIP)/2_1_floorplan.odb: $(CHIP)/floorplan.stamp
	@mkdir -p $(CHIP)/logs $(CHIP)/reports
	@echo "floorplan: cbg_chip"
	$(CHIP_RUN) CHIP_NETLIST=$(CHIP)/1_synth.v ODB_OUT=$@ REPORT_DIR=$(CHIP)/reports CENTRE_DENSITY=$(CHIP_CENTRE_DENSITY) \
	  $(RUN_PYTHON) flow/chip/floorplan.py 2>&1 | tee $(CHIP)/logs/2_1_floorplan.log

$(CHIP)/scan.stamp: $(CHIP)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/chip/scan.py flow/common/flow.py

$(CHIP)/2_2_scan.odb: $(CHIP)/scan.stamp
	@echo "scan: replace registers"
	$(CHIP_RUN) $(RUN_PYTHON) flow/chip/scan.py replace $(CHIP)/2_1_floorplan.odb $@ 2>&1 | tee $(CHIP)/logs/2_2_scan.log

.PHONY: chip-floorplan
chip-floorplan: $(CHIP)/2_2_scan.odb

# ---------------------------------------------------------------- power grid

$(CHIP)/pdn.stamp: $(CHIP)/2_2_scan.odb FORCE
	@$(STAMP) $@ $< flow/chip/pdn.tcl $(CHIP_SCRIPTS)

$(CHIP)/3_pdn.odb: $(CHIP)/pdn.stamp
	@echo "pdn: cbg_chip"
	$(CHIP_RUN) ODB_IN=$(CHIP)/2_2_scan.odb ODB_OUT=$@ \
	  $(RUN_TCL) flow/chip/pdn.tcl 2>&1 | tee $(CHIP)/logs/3_pdn.log

.PHONY: chip-pdn
chip-pdn: $(CHIP)/3_pdn.odb

# ---------------------------------------------------------------- placement

CHIP_PLACE_DENSITY ?= 0.65

$(CHIP)/global.stamp: $(CHIP)/3_pdn.odb $(CHIP_VIEWS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/chip/global_place.tcl flow/chip/regions.py flow/chip/local_trees.py flow/chip/views.tcl flow/chip/scan.py \
	  flow/chip/spares.py $(CHIP_SCRIPTS) $(CHIP_SDC) --value "$(CHIP_PLACE_DENSITY)"

$(CHIP)/4_1_global.odb: $(CHIP)/global.stamp
	@mkdir -p $(CHIP)/reports
	@echo "global placement: cbg_chip"
	$(CHIP_RUN) ODB_IN=$(CHIP)/3_pdn.odb ODB_OUT=$(CHIP)/4_1_global_unstitched.odb SDC_FILE=$(CHIP_SDC) \
	  PLACE_DENSITY=$(CHIP_PLACE_DENSITY) $(RUN_TCL) flow/chip/global_place.tcl 2>&1 | tee $(CHIP)/logs/4_1_global.log
	@echo "regions: wake and crossing groups"
	$(CHIP_RUN) ODB_IN=$(CHIP)/4_1_global_unstitched.odb ODB_OUT=$(CHIP)/4_1_global_regions.odb \
	  $(RUN_PYTHON) flow/chip/regions.py 2>&1 | tee $(CHIP)/logs/4_1_regions.log
	@echo "local trees: reset and scan enable of the merge group"
	$(CHIP_RUN) ODB_IN=$(CHIP)/4_1_global_regions.odb ODB_OUT=$(CHIP)/4_1_global_trees.odb \
	  $(RUN_PYTHON) flow/chip/local_trees.py 2>&1 | tee $(CHIP)/logs/4_1_local_trees.log
	@echo "scan: stitch chains by location"
	$(CHIP_RUN) $(RUN_PYTHON) flow/chip/scan.py stitch $(CHIP)/4_1_global_trees.odb $(CHIP)/4_1_global_stitched.odb 2>&1 \
	  | tee $(CHIP)/logs/4_1_stitch.log
	@echo "spares: groups in the band and the south channel"
	$(CHIP_RUN) ODB_IN=$(CHIP)/4_1_global_stitched.odb ODB_OUT=$@ REPORT_DIR=$(CHIP)/reports \
	  $(RUN_PYTHON) flow/chip/spares.py 2>&1 | tee $(CHIP)/logs/4_1_spares.log

$(CHIP)/place.stamp: $(CHIP)/4_1_global.odb FORCE
	@$(STAMP) $@ $< flow/chip/place.tcl flow/chip/views.tcl flow/chip/timing.tcl flow/chip/slew.tcl $(CHIP_SCRIPTS) $(CHIP_SDC) \
	  --value "$(CHIP_DATA_MAX_TRANSITION)"

$(CHIP)/4_place.odb: $(CHIP)/place.stamp
	@echo "placement: cbg_chip"
	$(CHIP_RUN) ODB_IN=$(CHIP)/4_1_global.odb ODB_OUT=$@ SDC_FILE=$(CHIP_SDC) REPORT_DIR=$(CHIP)/reports \
	  $(RUN_TCL) flow/chip/place.tcl 2>&1 | tee $(CHIP)/logs/4_place.log

$(CHIP)/4_place.def: $(CHIP)/4_place.odb
	echo "read_db $<; write_def $@" | $(OPENROAD) -no_init -no_splash -exit

$(CHIP)/place.png: $(CHIP)/4_place.def flow/chip/image.py
	@echo "image: $@"
	IMAGE_LEFS="$(CHIP_LEFS)" klayout -b -r flow/chip/image.py -rd def_file=$< -rd out_file=$@ 2>&1 \
	  | tee $(CHIP)/logs/image.log

# Estimate channel track use with a global route of the placed chip
$(CHIP)/reports/channels.rpt: $(CHIP)/4_place.odb flow/chip/channels.tcl
	@echo "global route estimate: cbg_chip"
	$(CHIP_RUN) ODB_IN=$< REPORT_DIR=$(CHIP)/reports \
	  $(RUN_TCL) flow/chip/channels.tcl 2>&1 | tee $(CHIP)/logs/5_channels.log

.PHONY: chip-place chip-image chip-channels chip chip-early
chip-place: $(CHIP)/4_place.odb
chip-image: $(CHIP)/place.png
chip-channels: $(CHIP)/reports/channels.rpt
chip: chip-place chip-image

chip-early: $(CHIP)/4_place.odb
	signoff run signoff/cbg_chip.toml --early $(CHIP)/4_place.odb --out $(BUILD)/signoff/cbg_chip.early

# ---------------------------------------------------------------- clock trees

# Useful skew on the merge registers, in ns at the slow corner
# The delay chains sit in the crowded crossing, where the global router detoured one of them until its register
# was clocked 3.4 ns late (chip-23's first global route), so the merge runs without useful skew.
CHIP_MERGE_CLOCK_DELAY ?= 0.0

# How far the top's latest sink may end past the partition registers' latency, in ns at the slow corner
# The steps after the tree builder only add delay, so a gated group that ends later takes its clock one tree level
# up, and the top's chain stops before its latest sink passes this.
CHIP_LATE_ALLOWANCE ?= 0.2

$(CHIP)/cts.stamp: $(CHIP)/4_place.odb FORCE
	@$(STAMP) $@ $< flow/chip/cts.tcl flow/chip/views.tcl flow/chip/slew.tcl $(CHIP_VIEWS) $(CHIP_SCRIPTS) $(CHIP_SDC) \
	  --value "$(CHIP_MERGE_CLOCK_DELAY) $(CHIP_LATE_ALLOWANCE) $(CHIP_DATA_MAX_TRANSITION)"

$(CHIP)/5_1_cts.odb: $(CHIP)/cts.stamp
	@echo "clock trees: cbg_chip"
	$(CHIP_RUN) ODB_IN=$(CHIP)/4_place.odb ODB_OUT=$@ SDC_FILE=$(CHIP_SDC) REPORT_DIR=$(CHIP)/reports \
	  MERGE_CLOCK_DELAY_NS=$(CHIP_MERGE_CLOCK_DELAY) LATE_ALLOWANCE_NS=$(CHIP_LATE_ALLOWANCE) \
	  $(RUN_TCL) flow/chip/cts.tcl 2>&1 | tee $(CHIP)/logs/5_1_cts.log

# ---------------------------------------------------------------- global route

# The setup margin of the repair on the global routes, in ns: the extraction of the routed database reads the
# deepest paths up to 1.3 ns slower than these estimates (flow/chip/global_route.tcl).
CHIP_GRT_SETUP_MARGIN ?= 1.5

$(CHIP)/grt.stamp: $(CHIP)/5_1_cts.odb FORCE
	@$(STAMP) $@ $< flow/chip/global_route.tcl flow/chip/channel_tracks.tcl flow/chip/views.tcl flow/chip/slew.tcl $(CHIP_SCRIPTS) \
	  $(CHIP_SDC) --value "$(CHIP_DATA_MAX_TRANSITION) $(CHIP_GRT_SETUP_MARGIN)"

$(CHIP)/5_2_grt.odb: $(CHIP)/grt.stamp
	@echo "global route: cbg_chip"
	$(CHIP_RUN) ODB_IN=$(CHIP)/5_1_cts.odb ODB_OUT=$@ SDC_FILE=$(CHIP_SDC) REPORT_DIR=$(CHIP)/reports GRT_SETUP_MARGIN=$(CHIP_GRT_SETUP_MARGIN) \
	  $(RUN_TCL) flow/chip/global_route.tcl 2>&1 | tee $(CHIP)/logs/5_2_grt.log

# ---------------------------------------------------------------- detailed route

CHIP_ROUTE_CORES ?= 8

# The router's last pass is its eleventh
# In chip-23 the twelfth pass ran over an hour on a single worker without finishing, with 80 violations left.
CHIP_ROUTE_END_ITERATION ?= 11
CHIP_ANTENNA_ROUNDS ?= 0

$(CHIP)/route.stamp: $(CHIP)/5_2_grt.odb FORCE
	@$(STAMP) $@ $< flow/chip/route.tcl flow/chip/views.tcl $(CHIP_SCRIPTS) $(CHIP_SDC) --value "$(CHIP_ROUTE_END_ITERATION) $(CHIP_ANTENNA_ROUNDS)"

# The detailed route starts only from a global route without overflow
# CHIP_ROUTE_ALLOW_OVERFLOW=1 lets a trial go on regardless.
CHIP_ROUTE_ALLOW_OVERFLOW ?= 0

$(CHIP)/5_3_route.odb: $(CHIP)/route.stamp
	@overflow=$$(awk '/Max H \/ Max V \/ Total Overflow/ {table = 1} table && /^Total / {print $$NF; exit}' $(CHIP)/logs/5_2_grt.log); \
	  if [ -z "$$overflow" ]; then echo "detailed route: no overflow figure in $(CHIP)/logs/5_2_grt.log"; exit 1; fi; \
	  echo "detailed route: global-route wire overflow $$overflow"; \
	  if [ "$$overflow" != 0 ] && [ "$(CHIP_ROUTE_ALLOW_OVERFLOW)" != 1 ]; then \
	    echo "detailed route: not started, the global route overflows"; exit 1; fi
	@echo "detailed route: cbg_chip on $(CHIP_ROUTE_CORES) threads"
	CHIP_BUILD=$(CHIP) CHIP_PART_VIEWS=$(CHIP_PART_VIEWS) THREADS=$(CHIP_ROUTE_CORES) ROUTE_END_ITERATION=$(CHIP_ROUTE_END_ITERATION) ANTENNA_ROUNDS=$(CHIP_ANTENNA_ROUNDS) ODB_IN=$(CHIP)/5_2_grt.odb ODB_OUT=$@ SDC_FILE=$(CHIP_SDC) \
	  REPORT_DIR=$(CHIP)/reports $(OPENROAD) -no_init -no_splash -threads $(CHIP_ROUTE_CORES) -exit flow/chip/route.tcl \
	  2>&1 | tee $(CHIP)/logs/5_3_route.log

# Congestion pictures of the crossing and the centre channels from the clock-tree database
$(CHIP)/reports/congestion_crossing.png: $(CHIP)/5_1_cts.odb flow/chip/congestion.tcl
	$(CHIP_RUN) ODB_IN=$< IMAGE_DIR=$(CHIP)/reports QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init -no_splash -threads $(NUM_CORES) flow/chip/congestion.tcl 2>&1 | tee $(CHIP)/logs/congestion.log
	@test -s $@ && test -s $(CHIP)/reports/congestion_centre.png && test -s $(CHIP)/reports/congestion_junction.png

# Partition port budgets used by the chip at the global route, for the partition's constraints
$(CHIP)/reports/port_budgets.rpt: $(CHIP)/5_2_grt.odb flow/chip/port_budgets.tcl
	$(CHIP_RUN) ODB_IN=$< SDC_FILE=$(CHIP_SDC) REPORT_DIR=$(CHIP)/reports \
	  $(RUN_TCL) flow/chip/port_budgets.tcl 2>&1 | tee $(CHIP)/logs/port_budgets.log

.PHONY: chip-cts chip-grt chip-route chip-congestion chip-port-budgets
chip-congestion: $(CHIP)/reports/congestion_crossing.png
chip-port-budgets: $(CHIP)/reports/port_budgets.rpt
chip-cts: $(CHIP)/5_1_cts.odb
chip-grt: $(CHIP)/5_2_grt.odb
chip-route: $(CHIP)/5_3_route.odb

# ---------------------------------------------------------------- GDS with the partitions and the seal ring

CHIP_PART_GDS ?= $(PART)/final.gds
CHIP_GDS_LIBRARIES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds \
  $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_io.gds \
  $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds
CHIP_KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

# ---------------------------------------------------------------- ECO on the routed database

# Two passes, each on an extraction of the database before it (flow/chip/eco.tcl). Each runs a copy of the script
# taken as it starts, since OpenROAD reads a script as it goes and an edit during a pass stopped it (STA-0341).
# extract 5_3_route -> 5_4_*.spef -> eco (buffers and sizing) -> 5_5_eco.odb -> extract 5_6_*.spef
# -> finish (sizing in place, antenna and cleanup rounds, fill) -> 6_final.odb
CHIP_ECO_END_ITERATION ?= 8
CHIP_ECO_REPAIR ?= 1
CHIP_FINISH_CLEANUP_ROUNDS ?= 2
CHIP_FINISH_ANTENNA_ROUNDS ?= 2

# The buffering pass's setup margin, in ns
# Repaired nets lose their extracted parasitics until the next extraction, so chip-25's ECO read +0.037 ns where
# sign-off then read -0.342 ns.
CHIP_ECO_SETUP_MARGIN ?= 0.2
# The sizing pass's setup margin, in ns: it times extracted nets, and its reroutes move only the nets of resized cells
CHIP_FINISH_SETUP_MARGIN ?= 0.1

CHIP_ECO_RUN = CHIP_BUILD=$(CHIP) CHIP_PART_VIEWS=$(CHIP_PART_VIEWS) THREADS=$(CHIP_ROUTE_CORES) ROUTE_END_ITERATION=$(CHIP_ECO_END_ITERATION) \
  ECO_REPAIR=$(CHIP_ECO_REPAIR) SDC_FILE=$(CHIP_SDC) REPORT_DIR=$(CHIP)/reports DATA_MAX_TRANSITION=$(CHIP_DATA_MAX_TRANSITION)

$(CHIP)/extract.stamp: $(CHIP)/5_3_route.odb FORCE
	@$(STAMP) $@ $< flow/chip/extract.tcl $(CHIP_SCRIPTS)

$(CHIP)/5_4_slow.spef $(CHIP)/5_4_fast.spef: $(CHIP)/extract.stamp
	@echo "extraction: cbg_chip"
	$(CHIP_RUN) ODB_IN=$(CHIP)/5_3_route.odb STAGE=5_4 $(RUN_TCL) flow/chip/extract.tcl 2>&1 | tee $(CHIP)/logs/5_4_extract.log

$(CHIP)/5_4_typ.spef: $(CHIP)/5_4_slow.spef ;

$(CHIP)/eco.stamp: $(CHIP)/5_3_route.odb $(CHIP)/5_4_slow.spef $(CHIP)/5_4_fast.spef FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/chip/eco.tcl flow/chip/views.tcl flow/chip/slew.tcl $(CHIP_SCRIPTS) $(CHIP_SDC) \
	  --value "buffer $(CHIP_ECO_END_ITERATION) $(CHIP_ECO_REPAIR) $(CHIP_ECO_SETUP_MARGIN) $(CHIP_DATA_MAX_TRANSITION)"

$(CHIP)/5_5_eco.odb: $(CHIP)/eco.stamp
	@echo "eco: cbg_chip, buffering pass on $(CHIP_ROUTE_CORES) threads"
	@mkdir -p $(CHIP)/scripts && cp flow/chip/eco.tcl $(CHIP)/scripts/eco_buffer.tcl
	$(CHIP_ECO_RUN) ECO_MODE=buffer CLEANUP_ROUNDS=0 ANTENNA_ROUNDS=0 FILL=0 ECO_SETUP_MARGIN=$(CHIP_ECO_SETUP_MARGIN) \
	  ROUTE_DRC_REPORT=$(CHIP)/reports/5_3_route_drc.rpt ODB_IN=$(CHIP)/5_3_route.odb ODB_OUT=$@ SPEF_STEM=$(CHIP)/5_4 REPORT_PREFIX=5_5_eco \
	  $(OPENROAD) -no_init -no_splash -threads $(CHIP_ROUTE_CORES) -exit $(CHIP)/scripts/eco_buffer.tcl 2>&1 | tee $(CHIP)/logs/5_5_eco.log

$(CHIP)/extract_eco.stamp: $(CHIP)/5_5_eco.odb FORCE
	@$(STAMP) $@ $< flow/chip/extract.tcl $(CHIP_SCRIPTS)

$(CHIP)/5_6_slow.spef $(CHIP)/5_6_fast.spef: $(CHIP)/extract_eco.stamp
	@echo "extraction: cbg_chip after the buffering pass"
	$(CHIP_RUN) ODB_IN=$(CHIP)/5_5_eco.odb STAGE=5_6 $(RUN_TCL) flow/chip/extract.tcl 2>&1 | tee $(CHIP)/logs/5_6_extract.log

$(CHIP)/finish.stamp: $(CHIP)/5_5_eco.odb $(CHIP)/5_6_slow.spef $(CHIP)/5_6_fast.spef FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/chip/eco.tcl flow/chip/views.tcl flow/chip/slew.tcl $(CHIP_SCRIPTS) $(CHIP_SDC) \
	  --value "size $(CHIP_ECO_END_ITERATION) $(CHIP_FINISH_CLEANUP_ROUNDS) $(CHIP_FINISH_ANTENNA_ROUNDS) $(CHIP_FINISH_SETUP_MARGIN) $(CHIP_DATA_MAX_TRANSITION)"

$(CHIP)/6_final.odb: $(CHIP)/finish.stamp
	@echo "eco: cbg_chip, sizing pass and finish on $(CHIP_ROUTE_CORES) threads"
	@mkdir -p $(CHIP)/scripts && cp flow/chip/eco.tcl $(CHIP)/scripts/eco_size.tcl
	$(CHIP_ECO_RUN) ECO_MODE=size CLEANUP_ROUNDS=$(CHIP_FINISH_CLEANUP_ROUNDS) ANTENNA_ROUNDS=$(CHIP_FINISH_ANTENNA_ROUNDS) FILL=1 \
	  ECO_SETUP_MARGIN=$(CHIP_FINISH_SETUP_MARGIN) ROUTE_DRC_REPORT=$(CHIP)/reports/5_5_eco_drc_last.rpt \
	  ODB_IN=$(CHIP)/5_5_eco.odb ODB_OUT=$@ SPEF_STEM=$(CHIP)/5_6 REPORT_PREFIX=5_7_finish \
	  $(OPENROAD) -no_init -no_splash -threads $(CHIP_ROUTE_CORES) -exit $(CHIP)/scripts/eco_size.tcl 2>&1 | tee $(CHIP)/logs/5_7_finish.log

$(CHIP)/6_final.def: $(CHIP)/6_final.odb ;

# Extract the final database for the hand-off, since the ECO may have rerouted nets
$(CHIP)/6_final_slow.spef $(CHIP)/6_final_fast.spef: $(CHIP)/6_final.odb flow/chip/extract.tcl
	@echo "extraction: cbg_chip final"
	$(CHIP_RUN) ODB_IN=$(CHIP)/6_final.odb STAGE=6_final $(RUN_TCL) flow/chip/extract.tcl 2>&1 | tee $(CHIP)/logs/6_extract.log

$(CHIP)/6_final_typ.spef: $(CHIP)/6_final_slow.spef ;

.PHONY: chip-eco
chip-eco: $(CHIP)/6_final.odb

$(CHIP)/gds.stamp: $(CHIP)/6_final.def FORCE
	@$(STAMP) $@ $< $(CHIP_PART_GDS) flow/chip/gds.py flow/chip/fill.py --value "$(CHIP_GDS_LIBRARIES) $(GDS_ALLOW_EMPTY)"

# Stream the routed chip, then add the kit's seal ring around the whole die and the density fill, both in the same top cell.
# The kit's seal ring script hands its width to the cell's Y extent, so the die height is given as the width.
$(CHIP)/6_final.gds: $(CHIP)/gds.stamp
	@echo "gds: cbg_chip with $(CHIP_PART_GDS)"
	GDS_LEFS="$(CHIP_LEFS)" GDS_LIBRARIES="$(CHIP_GDS_LIBRARIES)" PART_GDS=$(CHIP_PART_GDS) GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	  klayout -zz -r flow/chip/gds.py -rd def_file=$(CHIP)/6_final.def -rd out_file=$(CHIP)/6_final_unsealed.gds 2>&1 \
	  | tee $(CHIP)/logs/6_gds.log
	@echo "gds: seal ring"
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(CHIP_KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(CHIP_KLAYOUT_TECH)/tech/scripts/sealring.py \
	  $$(awk '/^DIEAREA/ {print "-rd width=" $$8 / 1000 " -rd height=" $$7 / 1000; exit}' $(CHIP)/6_final.def) \
	  -rd input=$(CHIP)/6_final_unsealed.gds -rd output=$(CHIP)/6_final_sealed.gds 2>&1 | tee $(CHIP)/logs/6_sealring.log
	@test -s $(CHIP)/6_final_sealed.gds
	@echo "gds: fill"
	PDK=ihp-sg13g2 klayout -zz -r flow/chip/fill.py -rd input=$(CHIP)/6_final_sealed.gds -rd output=$@ 2>&1 \
	  | tee $(CHIP)/logs/6_fill.log
	@test -s $@

$(CHIP)/final.png: $(CHIP)/6_final.def flow/chip/image.py
	@echo "image: $@"
	IMAGE_LEFS="$(CHIP_LEFS)" klayout -b -r flow/chip/image.py -rd def_file=$< -rd out_file=$@ 2>&1 \
	  | tee $(CHIP)/logs/final_image.log

# Write a run's layout pictures for its record: the whole chip, a small one for the README, and the crossing
.PHONY: chip-record-images
chip-record-images: $(CHIP)/6_final.def flow/chip/image.py
	@test -n "$(IMAGE_RUN)" || { echo "images: set IMAGE_RUN to the run that built $(CHIP)/6_final.def"; exit 1; }
	IMAGE_LEFS="$(CHIP_LEFS)" klayout -b -r flow/chip/image.py -rd def_file=$< -rd out_file=runs/images/$(IMAGE_RUN)-routed.png
	IMAGE_LEFS="$(CHIP_LEFS)" klayout -b -r flow/chip/image.py -rd def_file=$< -rd out_file=runs/images/$(IMAGE_RUN)-small.png \
	  -rd size=360x315
	IMAGE_LEFS="$(CHIP_LEFS)" klayout -b -r flow/chip/image.py -rd def_file=$< -rd out_file=runs/images/$(IMAGE_RUN)-crossing.png \
	  -rd size=900x700 -rd box=1330,980,1600,1140

.PHONY: chip-gds chip-signoff
chip-gds: $(CHIP)/6_final.gds $(CHIP)/final.png

# The chip's sign-off reads the partition's report, which make signoff-part writes.
$(BUILD)/signoff/cbg_part.full/report.json:
	@echo "chip-signoff: no partition sign-off report $@; run make signoff-part first"; exit 1

chip-signoff: $(CHIP)/6_final.gds $(BUILD)/signoff/cbg_part.full/report.json
	signoff run signoff/cbg_chip.toml -j $(CHIP_SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/cbg_chip.full

# ---------------------------------------------------------------- hand-off views

HANDOFF := $(BUILD)/handoff

HANDOFF_BUILD ?= $(CHIP)
HANDOFF_SDC ?= $(CHIP_SDC)
CHIP_MODES := func standby shift
HANDOFF_CORNERS := slow typ fast

HANDOFF_CHIP := cbg_chip.gds cbg_chip.lef cbg_chip.v $(foreach corner,$(HANDOFF_CORNERS),cbg_chip_$(corner).spef) \
  $(foreach mode,$(CHIP_MODES),cbg_chip_$(mode).sdc)
HANDOFF_PART := cbg_part.gds cbg_part.lef $(foreach corner,$(HANDOFF_CORNERS),cbg_part_$(corner).lib) cbg_part.v \
  $(foreach corner,$(HANDOFF_CORNERS),cbg_part_$(corner).spef) cbg_part_func.sdc
HANDOFF_FILES := $(HANDOFF_CHIP) $(HANDOFF_PART)

$(HANDOFF_BUILD)/handoff.stamp: $(HANDOFF_BUILD)/6_final.odb $(HANDOFF_BUILD)/6_final_typ.spef $(HANDOFF_SDC) $(CHIP_VIEWS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/chip/handoff.tcl $(CHIP_SCRIPTS)

$(HANDOFF)/cbg_chip.lef: $(HANDOFF_BUILD)/handoff.stamp
	@mkdir -p $(HANDOFF) $(CHIP)/logs
	@echo "handoff: die abstract"
	$(CHIP_RUN) ODB_IN=$(HANDOFF_BUILD)/6_final.odb HANDOFF_DIR=$(HANDOFF) VIEW=lef \
	  $(RUN_TCL) flow/chip/handoff.tcl 2>&1 | tee $(CHIP)/logs/7_handoff_lef.log

$(HANDOFF)/cbg_chip.v: $(HANDOFF_BUILD)/handoff.stamp
	@mkdir -p $(HANDOFF) $(CHIP)/logs
	@echo "handoff: netlist"
	$(CHIP_RUN) ODB_IN=$(HANDOFF_BUILD)/6_final.odb HANDOFF_DIR=$(HANDOFF) VIEW=netlist SPEF_FILE=$(HANDOFF_BUILD)/6_final_typ.spef \
	  $(RUN_TCL) flow/chip/handoff.tcl 2>&1 | tee $(CHIP)/logs/7_handoff_netlist.log

# Resolve each mode in a session of its own, since the SDC reads CHIP_MODE once.
$(HANDOFF)/cbg_chip_%.sdc: $(HANDOFF_BUILD)/handoff.stamp
	@mkdir -p $(HANDOFF) $(CHIP)/logs
	@echo "handoff: $* constraints"
	$(CHIP_RUN) ODB_IN=$(HANDOFF_BUILD)/6_final.odb HANDOFF_DIR=$(HANDOFF) VIEW=sdc CHIP_MODE=$* SDC_FILE=$(HANDOFF_SDC) \
	  $(RUN_TCL) flow/chip/handoff.tcl 2>&1 | tee $(CHIP)/logs/7_handoff_$*.log

# Copy the chip's GDS and parasitics, and the partition's own views
$(HANDOFF)/cbg_chip.gds: $(HANDOFF_BUILD)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/cbg_chip_%.spef: $(HANDOFF_BUILD)/6_final_%.spef
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/cbg_part.gds: $(PART)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/cbg_part.lef: $(PART)/cbg_part.lef
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/cbg_part_%.lib: $(PART)/cbg_part_%.lib
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/cbg_part.v: $(PART)/final.v
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/cbg_part_%.spef: $(PART)/final_%.spef
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/cbg_part_func.sdc: $(PART)/final.sdc
	@mkdir -p $(HANDOFF)
	cp $< $@

.PHONY: chip-views
chip-views: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	$(PYTHON) flow/chip/handoff.py $(HANDOFF) $(HANDOFF_FILES)

# ---------------------------------------------------------------- pinout

# Write the pinout from the final database as it stands, without rebuilding it.
# PINOUT_RUN names the run that built the database, for example PINOUT_RUN=chip-24.
.PHONY: pinout
pinout:
	@test -n "$(PINOUT_RUN)" || { echo "pinout: set PINOUT_RUN to the run that built $(CHIP)/6_final.odb"; exit 1; }
	$(RUN_PYTHON) scripts/pinout.py --database $(CHIP)/6_final.odb --run $(PINOUT_RUN) --out doc/pinout.rst
