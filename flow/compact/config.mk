# Siljan-TXS compact derivative: the base's settings with its own outline, macro channels,
# placement density and bumps

COMPACT_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(COMPACT_DIR)../config.mk

# floorplan
# 1.6 wide to 1 tall at the 27,000 um2 limit, rounded down to whole rows (480 of 0.27 um) and
# sites (3,840 of 0.054 um). The flow refuses a utilization beside a die area.
undefine CORE_UTILIZATION
undefine CORE_ASPECT_RATIO
undefine CORE_MARGIN
export DIE_AREA = 0 0 207.36 129.6
export CORE_AREA = 0 0 207.36 129.6
export MACRO_PLACEMENT_TCL = $(COMPACT_DIR)macro_place.tcl

# placement
export PLACE_DENSITY = 0.65

# Clock tree and repair (doc/plan.rst, Hold recovery): the SRAMs' clock aim, the scan chains
# stitched again along the tree's leaves, then setup repair, hold repair in two passes with
# margins by end kind, and setup repair again. The margin holds at register and scan ends and
# follows the measured difference between global routing's parasitics and sign-off's extraction;
# the SRAM inputs keep the base's 15 ps. The paths from input ports take 22 ps, since the
# timing models are written with ideal input edges: with 15 ps there, one port path read 8.4 ps
# in sign-off behind the constraints' BUFx2 driver and -8.8 ps in the FF model's session, its
# input buffer (an HB1xp67 from placement's repair) 17 ps faster on the ideal edge.
export POST_CTS_TCL = $(COMPACT_DIR)clock_repair.tcl
export PRE_GLOBAL_ROUTE_TCL = $(COMPACT_DIR)route_repair.tcl
export HOLD_SLACK_MARGIN = 11
export COMPACT_MACRO_HOLD_EXTRA = 4
export COMPACT_PORT_HOLD_EXTRA = 11
# The delay cells repair alone up to 20 ps below the final margin, so that only large deficits
# take them, then the smallest buffer alone up to the final margin.
export COMPACT_DELAY_MARGIN = -9
export COMPACT_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export COMPACT_HOLD_BUFFERS = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L
# The SRAMs' clocks aim at the median flop, as the base's do, since an earlier aim took more hold
# cells in its trials. Each SRAM is timed on the 16 tree nets nearest the aim by estimate, and the
# delay that its tap adds to a net's driver counts twice against that net.
export COMPACT_SRAM_AIM_PS = 0
export COMPACT_SRAM_AIM_CANDIDATES = 16
export COMPACT_SRAM_AIM_LOAD_WEIGHT = 2
