# Own checks on the 1.2 chip

# The chip's checks run again on the 1.2 database, its extraction, its sign-off run and the CR-2 constraints, in
# work folders of their own, as for the 1.1 chip (flow/eco_checks.mk).
ECO2_CHIP_RUN ?= $(BUILD)/signoff/cbg_chip_eco2.full
ECO2_CHECKS := $(BUILD)/checks_eco2
ECO2_RESULTS := $(BUILD)/results_eco2

ECO2_CHECK_SETTINGS = CHECKS=$(ECO2_CHECKS) RESULTS=$(ECO2_RESULTS) \
  CHECK_CHIP_DATABASE=$(ECO2)/6_final.odb CHECK_CHIP_SPEF='$(ECO2)/6_final_{corner}.spef' CHECK_CHIP_SDC=$(ECO2_SDC) \
  CHECK_CHIP_RUN=$(ECO2_CHIP_RUN) \
  CHECK_CHIP_GRT=$(ECO2)/6_final.odb CHECK_CHANNEL_ROUTES=wires \
  CHECK_FOURSTATE_FILES=tests/fourstate/final_netlist.f CHECK_FOURSTATE_INPUTS=check-chip-views \
  CHECK_FOURSTATE_WORK=$(ECO2_CHECKS)/fourstate \
  CHECK_SCAN_DATABASE=$(ECO2)/6_final.odb CHECK_SCAN_PART_DATABASE=$(PART)/final.odb CHECK_SCAN_INPUTS= \
  CHECK_SCAN_WORK=$(ECO2_CHECKS)/scan \
  RESET_CHIP_RUN=$(ECO2_CHIP_RUN) RESET_CHIP_DATABASE=$(ECO2)/6_final.odb RESET_CHIP_SPEF='$(ECO2)/6_final_{corner}.spef' \
  RESET_CHIP_SDC=$(ECO2_SDC) RESET_INPUTS=

.PHONY: eco2-checks check-gds-layers-eco2

# Use make -k to see every check when one fails
eco2-checks: $(ECO2_SRC)/design.json
	$(MAKE) $(ECO2_CHECK_SETTINGS) check-fourstate-netlist check-scan-chip own-checks reset-slack

# GDS of release 1.2 against release 1.1
# A metal-only change may differ in Metal1 to Metal5 and Via1 to Via4 only, every datatype of each (drawing, pin,
# text and fill). Every base layer (Activ, GatPoly, Cont, the implants, NWell, the diode and SRAM layers) and the
# grid's TopVia1, TopMetal1, TopVia2 and TopMetal2 must be equal. A copy written by
# tests/cases/gds_base_layer_change.py, with one Activ square more, must fail.
check-gds-layers-eco2:
	$(MAKE) check-gds-layers CHECK_GDS_BASE=$(ECO)/6_final.gds CHECK_GDS_ECO=$(ECO2)/6_final.gds \
	  CHECK_GDS_ALLOW="Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5" CHECK_GDS_REPORT=$(ECO2_CHECKS)/gds_layers.rpt
