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
