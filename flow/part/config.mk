# Partition flow settings

PART_DESIGN := cbg_part
PART_SDC := constraints/cbg_part.func.sdc
PART_SHIFT_SDC := constraints/cbg_part.shift.sdc

# Synthesis
export CLOCK_PERIOD_PS := 8333

# Floorplan
export CORE_UTILIZATION := 56
export CORE_ASPECT_WIDTH := 1080
export CORE_ASPECT_HEIGHT := 660
export CORE_MARGIN := 10.0
export SRAM_HALO_PIN := 40.0
export SRAM_HALO := 10.0
export PIN_LAYER_HORIZONTAL := Metal3
export PIN_LAYER_VERTICAL := Metal4

# Routing layers
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5
export GRID_LAYER := TopMetal1

# Placement
export PLACE_DENSITY := 0.62

# Design repair
# Every repair stage holds data nets to a transition of one eighth of the period, well inside the kit's limits,
# so that no slow edge adds delay and short-circuit current at the gate it drives.
export DATA_MAX_TRANSITION := 1.0
