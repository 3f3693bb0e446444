# Release 1.1: change request CR-1 as an ECO on the release 1.0 chip

# The released sources stay as they are, so that the chip stages above rebuild the 1.0 database. Every change of
# CR-1 is a patch in eco/, applied to a copy in $(ECO_SRC).
ECO_SRC := $(BUILD)/eco
ECO := $(BUILD)/cbg_chip_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(CHIP_RTL) $(sort $(wildcard tb/*.sv)) $(CHIP_SDC) $(sort $(wildcard model/*.py)) design.json

# ---------------------------------------------------------------- patched sources

$(BUILD)/eco_source.stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_SOURCES) flow/eco/source.py

$(ECO_SRC)/design.json: $(BUILD)/eco_source.stamp
	$(PYTHON) flow/eco/source.py --out $(ECO_SRC) $(ECO_PATCHES)

.PHONY: eco-source
eco-source: $(ECO_SRC)/design.json
