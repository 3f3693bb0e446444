# ECO layout against the release 1.0 layout

# The check reads both GDS files as they stand and never rebuilds them. A copy written by
# tests/cases/gds_topmetal_change.py, which adds a TopMetal1 and a Metal3 square, must fail with the list below.
# The allowed layers are those that the ECO claims: the layers drawn in the standard cells that it adds or removes
# (front-end layers, Metal1, prBoundary; TEXT.drawing and Recog.diode are drawn, of those cells, only in the antenna
# diode sg13g2_antennanp), and the routing layers Metal1 to Metal5 with Via1 to Via4. TopVia1, TopMetal1, TopVia2,
# TopMetal2, the pads' and the SRAMs' own layers are not claimed. A name covers every datatype of that layer (Metal3
# includes Metal3.filler); Recog.diode and TEXT.drawing name one datatype each.
CHECK_GDS_BASE ?= $(CHIP)/6_final.gds
CHECK_GDS_ECO ?= $(BUILD)/cbg_chip_eco/6_final.gds
CHECK_GDS_ALLOW ?= prBoundary Activ GatPoly Cont nSD pSD NWell Recog.diode TEXT.drawing Metal1 Via1 Metal2 Via2 Metal3 Via3 \
  Metal4 Via4 Metal5
CHECK_GDS_REPORT ?= $(BUILD)/checks/gds_layers.rpt
CHECK_GDS_JOBS ?= 3

.PHONY: check-gds-layers

check-gds-layers:
	@mkdir -p $(dir $(CHECK_GDS_REPORT))
	$(PYTHON) scripts/check_gds_layers.py --base $(CHECK_GDS_BASE) --eco $(CHECK_GDS_ECO) --allow $(CHECK_GDS_ALLOW) \
	  --report $(CHECK_GDS_REPORT) --jobs $(CHECK_GDS_JOBS)
