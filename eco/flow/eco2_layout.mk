# Release 1.2 layout: CR-2 in the metal of the release 1.1 chip

# One stage on the 1.1 chip's final database (flow/eco2/cr2.py) reconnects spare cells of the group beside QEVENT,
# routes the new nets and the new branches of tapped nets with every other net held, and compares every net's wires
# before and after. It starts only once the 1.1 base equals its committed digest (flow/base.mk).
ECO2_SDC := $(ECO2_SRC)/constraints/cbg_chip.sdc
ECO2_CORES ?= 8
ECO2_ROUTE_END_ITERATION ?= 8

$(ECO2)/eco.stamp: $(ECO)/6_final.odb $(ECO2_SDC) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/eco2/cr2.py flow/eco/spares.py flow/chip/views.tcl $(CHIP_SCRIPTS) \
	  --value "$(ECO2_ROUTE_END_ITERATION)"

$(ECO2)/6_final.odb: $(ECO2)/eco.stamp $(BASE_DIGEST)
	@mkdir -p $(ECO2)/logs $(ECO2)/reports
	@echo "eco2: the 1.1 base against $(BASE_DIGEST_REFERENCE)"
	$(PYTHON) scripts/base_digest.py compare $(BASE_DIGEST_REFERENCE) $(BASE_DIGEST) \
	  --reference-tables $(BASE_DIGEST_REFERENCE_TABLES)
	@echo "eco2: CR-2 on $(ECO)/6_final.odb with $(ECO2_CORES) threads"
	$(CHIP_RUN) THREADS=$(ECO2_CORES) ODB_IN=$(ECO)/6_final.odb ODB_OUT=$@ SDC_FILE=$(ECO2_SDC) REPORT_DIR=$(ECO2)/reports \
	  ROUTE_END_ITERATION=$(ECO2_ROUTE_END_ITERATION) \
	  $(OPENROAD) -python -no_splash -threads $(ECO2_CORES) -exit flow/eco2/cr2.py 2>&1 | tee $(ECO2)/logs/eco.log

$(ECO2)/6_final.def $(ECO2)/reports/eco2_wire_changes.json: $(ECO2)/6_final.odb ;

$(ECO2_SDC): $(ECO2_SRC)/design.json ;

# Extract the 1.2 chip
$(ECO2)/6_final_slow.spef $(ECO2)/6_final_fast.spef: $(ECO2)/6_final.odb flow/chip/extract.tcl
	@echo "extraction: 1.2 chip"
	CHIP_BUILD=$(ECO2) THREADS=$(NUM_CORES) ODB_IN=$(ECO2)/6_final.odb STAGE=6_final $(RUN_TCL) flow/chip/extract.tcl 2>&1 \
	  | tee $(ECO2)/logs/6_extract.log

$(ECO2)/6_final_typ.spef: $(ECO2)/6_final_slow.spef ;

# Stream the 1.2 chip as the 1.1 chip is streamed, then keep the 1.1 fill outside the tiles that the new wires reach
# The chip's fill script fills each 102.4 um tile from its own shapes, so it fills the 1.2 layout whole and
# flow/eco2/refill.py takes its metal fill only in the crossed tiles, and the released fill everywhere else.
$(ECO2)/gds.stamp: $(ECO2)/6_final.def $(ECO)/6_final.gds FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(CHIP_PART_GDS) flow/chip/gds.py flow/chip/fill.py flow/eco2/refill.py \
	  --value "$(CHIP_GDS_LIBRARIES) $(GDS_ALLOW_EMPTY)"

$(ECO2)/6_final.gds: $(ECO2)/gds.stamp
	@echo "gds: 1.2 chip with $(CHIP_PART_GDS)"
	GDS_LEFS="$(CHIP_LEFS)" GDS_LIBRARIES="$(CHIP_GDS_LIBRARIES)" PART_GDS=$(CHIP_PART_GDS) GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	  klayout -zz -r flow/chip/gds.py -rd def_file=$(ECO2)/6_final.def -rd out_file=$(ECO2)/6_final_unsealed.gds 2>&1 \
	  | tee $(ECO2)/logs/6_gds.log
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(CHIP_KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(CHIP_KLAYOUT_TECH)/tech/scripts/sealring.py \
	  $$(awk '/^DIEAREA/ {print "-rd width=" $$8 / 1000 " -rd height=" $$7 / 1000; exit}' $(ECO2)/6_final.def) \
	  -rd input=$(ECO2)/6_final_unsealed.gds -rd output=$(ECO2)/6_final_sealed.gds 2>&1 | tee $(ECO2)/logs/6_sealring.log
	@test -s $(ECO2)/6_final_sealed.gds
	PDK=ihp-sg13g2 klayout -zz -r flow/chip/fill.py -rd input=$(ECO2)/6_final_sealed.gds -rd output=$(ECO2)/6_final_filled.gds 2>&1 \
	  | tee $(ECO2)/logs/6_fill.log
	@test -s $(ECO2)/6_final_filled.gds
	klayout -zz -r flow/eco2/refill.py -rd base=$(ECO)/6_final.gds -rd filled=$(ECO2)/6_final_filled.gds \
	  -rd changes=$(ECO2)/reports/eco2_wire_changes.json -rd output=$@ -rd summary=$(ECO2)/reports/eco2_refill.json 2>&1 \
	  | tee $(ECO2)/logs/6_refill.log
	@test -s $@

.PHONY: eco2 eco2-gds eco2-signoff
eco2: $(ECO2)/6_final.odb
eco2-gds: $(ECO2)/6_final.gds

eco2-signoff: $(ECO2)/6_final.gds $(ECO2)/1_synth.v
	signoff run signoff/cbg_chip_eco2.toml -j $(CHIP_SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/cbg_chip_eco2.full

# New nets and branches with the slack through them, on the extraction of the 1.2 chip
$(ECO2)/reports/eco2_slack.rpt: $(ECO2)/6_final_slow.spef $(ECO2)/6_final.odb flow/eco2/slack.tcl
	CHIP_BUILD=$(CHIP) CHIP_PART_VIEWS=$(CHIP_PART_VIEWS) ODB_IN=$(ECO2)/6_final.odb SPEF_FILE=$(ECO2)/6_final_slow.spef \
	  SDC_FILE=$(ECO2_SDC) NETS_REPORT=$(ECO2)/reports/eco2_nets.rpt REPORT=$@ \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/eco2/slack.tcl 2>&1 | tee $(ECO2)/logs/slack.log

.PHONY: eco2-slack
eco2-slack: $(ECO2)/reports/eco2_slack.rpt

# Layout picture of the 1.2 chip with the spares used (red) and those left (blue)
$(ECO2)/final.png: $(ECO2)/6_final.def flow/eco/image.py
	@echo "image: $@"
	IMAGE_LEFS="$(CHIP_LEFS)" klayout -b -r flow/eco/image.py -rd def_file=$< -rd out_file=$@ \
	  -rd cells_report=$(ECO2)/reports/eco2_used_spares.rpt -rd spares_report=$(ECO2)/reports/eco2_spares_left.rpt 2>&1 \
	  | tee $(ECO2)/logs/final_image.log

.PHONY: eco2-image
eco2-image: $(ECO2)/final.png
