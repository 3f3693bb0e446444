# Partition clock tree, routing and finishing settings

# Clock tree
# Every register gate's subtree starts with a root buffer of its own, so the root is a buf_8. In a trial with 129
# register gates, buf_16 took 35,000 um2 of clock buffers against 21,500 with buf_8, for 0.03 ns less skew.
export CTS_CLUSTER_SIZE := 8
export CTS_BUF_DISTANCE := 100
export CTS_ROOT_BUFFER := sg13g2_buf_8
export CTS_BUFFERS := sg13g2_buf_4 sg13g2_buf_8

# Delay of the early leaves
# A buf_4 on a leaf adds about 0.15 ns at the slow corner, and each round measures it again.
export CTS_DELAY_BUFFER := sg13g2_buf_4
export CTS_DELAY_STEP := 0.15

# Timing repair
# The global-route estimate puts about 0.1 ns too much delay on the short nets into the SRAM inputs, so hold is repaired there with a wider margin.
export SETUP_MARGIN := 0.1
export HOLD_MARGIN := 0.04
export ROUTE_HOLD_MARGIN := 0.15
export SLEW_MARGIN := 25
export CAP_MARGIN := 25
export SRAM_INPUT_SLEW := 0.35
export SRAM_INPUT_BUFFER := sg13g2_buf_2

# Detailed route and fill
export DETAILED_ROUTE_END_ITERATION := 64
export ANTENNA_ROUNDS := 3
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# GDS
# The SRAM's bit-cell kit holds placeholder cells that have no layout.
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
PART_GDS_LIBRARIES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds
