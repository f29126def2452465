# Siljan-TXS on ASAP7, settings by stage

export DESIGN_NAME = siljan_txs
export DESIGN_NICKNAME = siljan_txs
export PLATFORM = asap7
export HOOK_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# libraries: LVT for flops and the tree, RVT where there is slack; SLVT is kept for the 850 MHz ECO
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_NAMES = fakeram_256x64 fakeram7_256x32 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_NAMES),$(LIB_DIR)/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns its own list after this file, so ours is an override. DFFHQx4 has
# no scan twin, and the scan flops and clock gates come from the netlist and the swap.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# synthesis is run before the flow; the flow starts from its netlist
export SDC_FILE = $(HOOK_DIR)../constraints/func.sdc
export SKIP_REPORT_METRICS = 1

# floorplan: 54% of the core for scan cells and macros, 1.6 wide to 1 tall
export PRE_FLOORPLAN_TCL = $(HOOK_DIR)scan_swap.tcl
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 0
export MACRO_PLACEMENT_TCL = $(HOOK_DIR)macro_place.tcl
export TAPCELL_TCL = $(HOOK_DIR)tapcell.tcl
export PDN_TCL = $(HOOK_DIR)pdn.tcl

# routing layers: signals on M1 to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M1
export MAX_ROUTING_LAYER = M7

# placement
export PRE_IO_PLACEMENT_TCL = $(HOOK_DIR)pins.tcl
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100
