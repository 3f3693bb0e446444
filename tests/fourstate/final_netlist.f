# Chip netlist written from a final database without fill (in CHECK_CHIP_VIEWS), with the partition's final netlist
# for its macros and a model of the bond pads that the final database holds
$CHECK_CHIP_VIEWS/cbg_chip.v
build/cbg_part/final.v
tests/fourstate/bondpad_70x70.v
