# Own checks on the ECO'd chip

# The 1.0 chip's checks run again on the ECO's final database, its own extraction, its sign-off run and the patched
# constraints, each in work folders of its own. They read the ECO's files as they stand and never start a flow stage,
# so every input that make would otherwise bring up to date is left out. The partition is unchanged and keeps its
# 1.0 build.
ECO_CHIP_RUN ?= $(BUILD)/signoff/cbg_chip_eco.full
ECO_CHECKS := $(BUILD)/checks_eco
ECO_RESULTS := $(BUILD)/results_eco
ECO_SDC := $(ECO_SRC)/constraints/cbg_chip.sdc

# Point the checks at the ECO
ECO_CHECK_SETTINGS = CHECKS=$(ECO_CHECKS) RESULTS=$(ECO_RESULTS) \
  CHECK_CHIP_DATABASE=$(ECO)/6_final.odb CHECK_CHIP_SPEF='$(ECO)/6_final_{corner}.spef' CHECK_CHIP_SDC=$(ECO_SDC) \
  CHECK_CHIP_RUN=$(ECO_CHIP_RUN) \
  CHECK_CHIP_GRT=$(ECO)/6_final.odb CHECK_CHANNEL_ROUTES=wires \
  CHECK_FOURSTATE_FILES=tests/fourstate/final_netlist.f CHECK_FOURSTATE_INPUTS=check-chip-views \
  CHECK_FOURSTATE_WORK=$(ECO_CHECKS)/fourstate \
  CHECK_SCAN_DATABASE=$(ECO)/6_final.odb CHECK_SCAN_PART_DATABASE=$(PART)/final.odb CHECK_SCAN_INPUTS= \
  CHECK_SCAN_WORK=$(ECO_CHECKS)/scan \
  RESET_CHIP_RUN=$(ECO_CHIP_RUN) RESET_CHIP_DATABASE=$(ECO)/6_final.odb RESET_CHIP_SPEF='$(ECO)/6_final_{corner}.spef' \
  RESET_CHIP_SDC=$(ECO_SDC) RESET_INPUTS=

.PHONY: eco-checks

# Use make -k to see every check when one fails
eco-checks: $(ECO_SRC)/design.json
	$(MAKE) $(ECO_CHECK_SETTINGS) check-fourstate-netlist check-scan-chip own-checks reset-slack
