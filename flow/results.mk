# Reset slack and the stop and restart traces

RESULTS := $(BUILD)/results
RESET_CHIP_RUN ?= $(BUILD)/signoff/cbg_chip.full
RESET_PART_RUN ?= $(BUILD)/signoff/cbg_part.full
RESET_CHIP_DATABASE ?= $(CHIP)/6_final.odb
RESET_CHIP_SPEF ?= $(CHIP)/6_final_{corner}.spef
RESET_CHIP_SDC ?= $(CHIP_SDC)
RESET_INPUTS ?= $(CHIP)/6_final_slow.spef $(CHIP)/6_final_fast.spef
BENCH_TRACE_MONITOR ?= scripts/spi_monitor.sv

.PHONY: reset-slack bench-trace bench-trace-netlist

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
