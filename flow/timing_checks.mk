# Timing and power checks across the hierarchy

# The checks read the back-end results as they stand and never rebuild a stage, so they can run beside the flow.
# Each one fails when a file it needs is missing. Run them after part-views, chip-route and both sign-off runs.
# For a trial before the chip is routed, set CHECK_CHIP_DATABASE to an earlier stage, whose parasitics are then estimated.
# CHECK_CHIP_SPEF names the database's own extraction (a path with {corner}), which the flat runs then read instead of
# extracting the database again.
CHECKS := $(BUILD)/checks
CHECK_CHIP_DATABASE ?= $(CHIP)/6_final.odb
CHECK_CHIP_SPEF ?=
CHECK_CHIP_SDC ?= $(CHIP_SDC)
CHECK_CHIP_RUN ?= $(BUILD)/signoff/cbg_chip.full
CHECK_CHIP_VIEWS := $(CHECKS)/cbg_chip
CHECK_JOBS ?= 2
FLAT_OPTIONS = --part-netlist $(PART)/final.v --part-spef '$(PART)/final_{corner}.spef' \
  --chip-views $(CHECK_CHIP_VIEWS) --sdc $(CHECK_CHIP_SDC) --work $(CHECKS) --jobs $(CHECK_JOBS)

.PHONY: check-chip-views check-flat-timing check-clocks check-output-window check-ir-sum check-floorplan-chip check-signal-layers \
  check-shift-capture check-channels own-checks

# Write the chip netlist and its parasitics for the flat runs
check-chip-views:
	$(PYTHON) scripts/flat_design.py $(CHECK_CHIP_DATABASE) $(CHECK_CHIP_VIEWS) $(if $(CHECK_CHIP_SPEF),--spef '$(CHECK_CHIP_SPEF)')

check-flat-timing: check-chip-views
	$(PYTHON) scripts/check_flat_timing.py $(FLAT_OPTIONS)

check-clocks: check-chip-views
	$(PYTHON) scripts/check_clocks.py $(FLAT_OPTIONS)

check-output-window: check-chip-views
	$(PYTHON) scripts/check_output_window.py $(FLAT_OPTIONS)

# The chip run must have judged CHECK_CHIP_DATABASE.
check-ir-sum:
	$(PYTHON) scripts/check_ir_sum.py --part-run $(BUILD)/signoff/cbg_part.full --chip-run $(CHECK_CHIP_RUN) \
	  --chip-database $(CHECK_CHIP_DATABASE)

# The pinout is held to the chip database and the floorplan's pad sides. tests/cases/pinout_sides_swapped.rst must fail.
CHECK_PINOUT ?= doc/pinout.rst
check-floorplan-chip:
	$(RUN_PYTHON) scripts/check_floorplan_chip.py --part-database $(PART)/2_1_floorplan.odb --chip-database $(CHECK_CHIP_DATABASE) \
	  --pinout $(CHECK_PINOUT)

# The kit's pad pins reach TopMetal2, which sign-off's routing check counts, so the chip's signal wiring is checked here.
check-signal-layers:
	$(RUN_PYTHON) scripts/check_signal_layers.py $(CHECK_CHIP_DATABASE) --top-layer TopMetal1

# The shift constraints leave hold off the functional crossings because SCE holds every register on its scan input.
# CHECK_MODE=func is the failing case: SCE is then low everywhere.
CHECK_MODE ?= shift
check-shift-capture:
	$(CHIP_RUN) CHIP_MODE=$(CHECK_MODE) CHECK_DATABASE=$(CHECK_CHIP_DATABASE) CHECK_SDC=$(CHECK_CHIP_SDC) \
	  $(RUN_TCL) scripts/check_shift_capture.tcl

# The centre channels' pin and track budgets are checked on the global routes, which the detailed route follows.
# Chip-24's global-route database is the failing case. A database without a global route of its own, such as the
# ECO's, is checked on its routed wires (CHECK_CHANNEL_ROUTES=wires), where tests/cases/channel_detour.py must fail.
CHECK_CHIP_GRT ?= $(CHIP)/5_2_grt.odb
CHECK_CHANNEL_ROUTES ?= guides
check-channels:
	$(RUN_PYTHON) scripts/check_channels.py --database $(CHECK_CHIP_GRT) --routes $(CHECK_CHANNEL_ROUTES)

# Use make -k to see every check when one fails
own-checks: check-flat-timing check-clocks check-output-window check-ir-sum check-floorplan-chip check-signal-layers check-shift-capture \
  check-topmetal2 \
  check-channels
