# Reset slack and the stop and restart traces

RESULTS := $(BUILD)/results
RESET_CHIP_RUN ?= $(BUILD)/signoff/cbg_chip.full
RESET_PART_RUN ?= $(BUILD)/signoff/cbg_part.full
RESET_CHIP_DATABASE ?= $(CHIP)/6_final.odb
RESET_CHIP_SPEF ?= $(CHIP)/6_final_{corner}.spef
RESET_CHIP_SDC ?= $(CHIP_SDC)
RESET_INPUTS ?= $(CHIP)/6_final_slow.spef $(CHIP)/6_final_fast.spef
BENCH_TRACE_MONITOR ?= scripts/spi_monitor.sv

.PHONY: reset-slack bench-trace bench-trace-netlist bench-trace-eco2 bench-trace-netlist-eco2

# Read recovery and removal from both sign-off runs, then report the partition reset's release in OpenSTA, on the
# extraction of the final database (the ECO reroutes nets after the extraction of the routed one).
# RESET_INPUTS are the files that make brings up to date first.
reset-slack: $(RESET_INPUTS)
	$(PYTHON) scripts/reset_slack.py --chip-run $(RESET_CHIP_RUN) --part-run $(RESET_PART_RUN) \
	  --chip-database $(RESET_CHIP_DATABASE) --chip-spef '$(RESET_CHIP_SPEF)' --chip-sdc $(RESET_CHIP_SDC) \
	  --part-database $(PART)/final.odb --part-spef '$(PART)/final_{corner}.spef' --part-lib '$(PART)/cbg_part_{corner}.lib' \
	  --work $(RESULTS)/reset_slack

# Run restart, resets and standby with an SPI monitor at the pins, on the RTL or on the final netlists.
bench-trace:
	$(PYTHON) scripts/bench_trace.py --monitor '$(BENCH_TRACE_MONITOR)' --work $(RESULTS)/bench_rtl

# The chip netlist is written from the final database without fill, beside the partition's own netlist.
bench-trace-netlist:
	mkdir -p $(RESULTS)/bench_netlist
	echo "read_db $(CHIP)/6_final.odb; write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $(RESULTS)/bench_netlist/cbg_chip.v" \
	  | $(OPENROAD) -no_init -no_splash -threads 1 -exit
	$(PYTHON) scripts/bench_trace.py --monitor '$(BENCH_TRACE_MONITOR)' --work $(RESULTS)/bench_netlist \
	  --netlist $(PART)/final.v $(RESULTS)/bench_netlist/cbg_chip.v

# ---------------------------------------------------------------- revision 3 (release 1.2)

# flow/eco2.mk is included after this file, so ECO2_SRC is still empty when make reads these prerequisites. They
# name the copy literally, and each recipe stops if flow/eco2.mk has since moved it.
BENCH_TRACE_ECO2_DESIGN := $(BUILD)/eco2/design.json

define bench_trace_eco2_copy
	@test "$(ECO2_SRC)/design.json" = "$(BENCH_TRACE_ECO2_DESIGN)" \
	  || { echo "$@: FAIL (flow/eco2.mk writes $(ECO2_SRC)/design.json, not $(BENCH_TRACE_ECO2_DESIGN))"; exit 1; }
endef

# Run restart, resets and standby on the RTL of revision 3
bench-trace-eco2: $(BENCH_TRACE_ECO2_DESIGN)
	$(bench_trace_eco2_copy)
	$(PYTHON) scripts/bench_trace.py --design $(ECO2_SRC)/design.json --monitor '$(BENCH_TRACE_MONITOR)' \
	  --work $(RESULTS)/bench_rtl_eco2

# The 1.2 chip netlist is written from its final database without fill, beside the partition's own netlist.
# The database is taken as it stands and never rebuilt here; its stage log ends with "eco2: wrote" once it is whole.
bench-trace-netlist-eco2: $(BENCH_TRACE_ECO2_DESIGN)
	$(bench_trace_eco2_copy)
	@test -f $(ECO2)/6_final.odb || { echo "$@: FAIL (no $(ECO2)/6_final.odb, make eco2 builds it)"; exit 1; }
	@awk 'NF {last = $$0} END {exit last !~ /^eco2: wrote /}' $(ECO2)/logs/eco.log 2>/dev/null \
	  || { echo "$@: FAIL ($(ECO2)/logs/eco.log is missing or does not end with 'eco2: wrote', so the database is not whole)"; \
	       exit 1; }
	@test -f $(PART)/final.v || { echo "$@: FAIL (no $(PART)/final.v)"; exit 1; }
	mkdir -p $(RESULTS)/bench_netlist_eco2
	rm -f $(RESULTS)/bench_netlist_eco2/cbg_chip.v
	echo "read_db $(ECO2)/6_final.odb; write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $(RESULTS)/bench_netlist_eco2/cbg_chip.v" \
	  | $(OPENROAD) -no_init -no_splash -threads 1 -exit
	@test -s $(RESULTS)/bench_netlist_eco2/cbg_chip.v \
	  || { echo "$@: FAIL (no netlist written from $(ECO2)/6_final.odb)"; exit 1; }
	$(PYTHON) scripts/bench_trace.py --design $(ECO2_SRC)/design.json --monitor '$(BENCH_TRACE_MONITOR)' \
	  --work $(RESULTS)/bench_netlist_eco2 --netlist $(PART)/final.v $(RESULTS)/bench_netlist_eco2/cbg_chip.v
