# Four-state and scan shift checks

.PHONY: check-fourstate check-fourstate-rtl check-fourstate-netlist check-scan check-scan-part check-scan-chip

# The netlist run reads the synthesized netlists. With CHECK_FOURSTATE_FILES=tests/fourstate/final_netlist.f it reads
# the chip netlist that check-chip-views writes from a final database, so CHECK_FOURSTATE_INPUTS then names that target.
CHECK_FOURSTATE_FILES ?= tests/fourstate/netlist.f
CHECK_FOURSTATE_INPUTS ?= $(PART)/1_synth.v $(CHIP)/1_synth.v
CHECK_FOURSTATE_WORK ?= $(BUILD)/fourstate

check-fourstate-rtl:
	$(PYTHON) scripts/check_fourstate.py --work $(CHECK_FOURSTATE_WORK)

check-fourstate-netlist: $(CHECK_FOURSTATE_INPUTS)
	CHECK_CHIP_VIEWS=$(CHECK_CHIP_VIEWS) $(PYTHON) scripts/check_fourstate.py --files $(CHECK_FOURSTATE_FILES) \
	  --work $(CHECK_FOURSTATE_WORK)

check-fourstate: check-fourstate-rtl check-fourstate-netlist

check-scan-part: $(PART)/4_place.odb
	$(PYTHON) scripts/check_scan_shift.py $<

# The chip run loads the partition for its four macros, so the partition chains are shifted from the pads too.
# Both databases can be final ones. CHECK_SCAN_INPUTS are the files that make brings up to date first.
CHECK_SCAN_DATABASE ?= $(CHIP)/4_place.odb
CHECK_SCAN_PART_DATABASE ?= $(PART)/4_place.odb
CHECK_SCAN_INPUTS ?= $(CHECK_SCAN_DATABASE) $(CHECK_SCAN_PART_DATABASE)
CHECK_SCAN_WORK ?= $(BUILD)/scan/cbg_chip

check-scan-chip: $(CHECK_SCAN_INPUTS)
	$(PYTHON) scripts/check_scan_shift.py $(CHECK_SCAN_DATABASE) --part-database $(CHECK_SCAN_PART_DATABASE) \
	  --work $(CHECK_SCAN_WORK)

check-scan: check-scan-part check-scan-chip

# Relay merge equivalence
# The merge is proved equal to its version at RELAY_EQUIV_BASE, which decoded its controls from the band's registers.
# The reference and its package are taken from git, so no copy is kept, and the kit cell of the flag copies is read
# from its Liberty where it lies. RELAY_PATCH breaks the new merge on purpose, for example with
# tests/cases/cbg_relay_highest_pick.patch, which must make the check fail.
RELAY_EQUIV := $(BUILD)/relay_equiv
RELAY_EQUIV_BASE := dbf537d
RELAY_PATCH ?=

.PHONY: check-relay-equiv

check-relay-equiv:
	@rm -rf $(RELAY_EQUIV)
	@mkdir -p $(RELAY_EQUIV)
	@echo "relay equivalence: rtl/cbg_relay.sv$(if $(RELAY_PATCH), with $(RELAY_PATCH)) against $(RELAY_EQUIV_BASE)"
	git show $(RELAY_EQUIV_BASE):rtl/cbg_pkg.sv > $(RELAY_EQUIV)/cbg_pkg_old.sv
	git show $(RELAY_EQUIV_BASE):rtl/cbg_relay.sv > $(RELAY_EQUIV)/cbg_relay_old.sv
	cp rtl/cbg_pkg.sv rtl/cbg_flop.sv rtl/cbg_relay.sv tests/relay_equiv/cbg_relay_miter.sv tests/relay_equiv/cbg_relay_equiv.sby $(RELAY_EQUIV)/
	ln -s $$(tclsh <<< 'source flow/common/kit.tcl; puts $$cell_lib(slow)') $(RELAY_EQUIV)/kit_cells.lib
	$(if $(RELAY_PATCH),patch --no-backup-if-mismatch $(RELAY_EQUIV)/cbg_relay.sv $(RELAY_PATCH))
	cd $(RELAY_EQUIV) && sby -f --link -j $(NUM_CORES) cbg_relay_equiv.sby
	@grep -q "^PASS" $(RELAY_EQUIV)/cbg_relay_equiv/status || { echo "relay equivalence: FAIL (no proof)"; exit 1; }
	@echo "relay equivalence: PASS (every output equal in every reachable state)"

# TopMetal2 wide-line spacing (the kit's rule TM2.bR) on the chip's GDS
# The sign-off command's layout check does not report the rule, and the kit's deck (run_drc.py --table topmetal2,
# recommended rules on) reports no marker on the case wide_pair_4um, so the rule is measured here.
# check-topmetal2-cases runs the check on the layouts of tests/cases/topmetal2_wide_space.py, and fails unless each
# one gives the number of markers that the case names: the check must fail on the five bad ones and pass the rest.
# check-topmetal2-grid measures the rule on the power grid stage's database, streamed with the kit's pad layouts.
CHECK_CHIP_GDS ?= $(CHIP)/6_final.gds
TOPMETAL2_CASES := $(BUILD)/topmetal2_cases

.PHONY: check-topmetal2 check-topmetal2-grid check-topmetal2-early check-topmetal2-cases

check-topmetal2:
	@mkdir -p $(BUILD)/checks
	$(PYTHON) scripts/check_topmetal2_wide_space.py $(CHECK_CHIP_GDS) --report $(BUILD)/checks/topmetal2_wide_space.rpt

check-topmetal2-grid: $(CHIP)/3_pdn.odb
	@mkdir -p $(BUILD)/checks
	echo "read_db $<; write_def $(CHIP)/3_pdn.def" | $(OPENROAD) -no_init -no_splash -exit
	GDS_LEFS="$(CHIP_LEFS)" klayout -zz -r flow/chip/grid_gds.py -rd def_file=$(CHIP)/3_pdn.def -rd out_file=$(CHIP)/3_pdn_grid.gds
	$(PYTHON) scripts/check_topmetal2_wide_space.py $(CHIP)/3_pdn_grid.gds --report $(BUILD)/checks/topmetal2_wide_space_grid.rpt

# The grid check for CI, which routes no partition: the chip is built to its power grid around abstracts of the placed
# partition, whose size and supply pins are the routed one's. Around the stand-in partition (make chip-standin), whose
# size and supply pins differ, the grid stage draws a TopMetal2 bar over the stand-in's pins, 4.12 um from a strap.
check-topmetal2-early: $(PART)/4_place.odb
	$(MAKE) check-topmetal2-grid CHIP_PART_ODB=$(PART)/4_place.odb CHIP_PART_VIEWS=$(CHIP)/part

check-topmetal2-cases:
	@rm -rf $(TOPMETAL2_CASES)
	$(PYTHON) tests/cases/topmetal2_wide_space.py $(TOPMETAL2_CASES)
	@test -s $(TOPMETAL2_CASES)/cases.txt || { echo "topmetal2 cases: FAIL (no cases written)"; exit 1; }
	@misses=0; count=0; while read name expected; do \
	  count=$$((count + 1)); status=0; \
	  $(PYTHON) scripts/check_topmetal2_wide_space.py $(TOPMETAL2_CASES)/$$name.gds > $(TOPMETAL2_CASES)/$$name.log 2>&1 || status=$$?; \
	  found=$$(sed -n 's/^check_topmetal2_wide_space: [0-9]* wide parts, \([0-9]*\) markers$$/\1/p' $(TOPMETAL2_CASES)/$$name.log); \
	  want_status=$$([ $$expected -eq 0 ] && echo 0 || echo 1); \
	  if [ -n "$$found" ] && [ "$$found" -eq $$expected ] && [ $$status -eq $$want_status ]; then \
	    echo "topmetal2 case $$name: $$found markers, exit $$status, as expected"; \
	  else \
	    echo "topmetal2 case $$name: MISS (markers '$$found', exit $$status; expected $$expected markers, exit $$want_status)"; \
	    misses=$$((misses + 1)); \
	  fi; \
	done < $(TOPMETAL2_CASES)/cases.txt; \
	if [ $$misses -ne 0 ]; then echo "topmetal2 cases: FAIL ($$misses of $$count)"; exit 1; fi; \
	echo "topmetal2 cases: PASS ($$count cases)"
