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

# Routing layers: signals on M2 to M7 above the cells' own M1, M8 and M9 carry power only.
# Router wires on M1 left short jogs over cell pins whose M1 then no longer matched the width
# of the V0 cut below it (rule V0.M1.AUX.3).
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PRE_IO_PLACEMENT_TCL = $(HOOK_DIR)pins.tcl
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100

# scan: chains stitched by location after the first global placement, and repair sees the
# shift paths because the flow leaves scan_en free
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOK_DIR)scan_stitch.tcl
export SCAN_EN_FREE = 1

# clock tree: own trunk to the scheduler, BUFx12 tree below it, upper layers above the leaves
export PRE_CTS_TCL = $(HOOK_DIR)clock_trunk.tcl
export POST_CTS_TCL = $(HOOK_DIR)clock_repair.tcl
export CTS_EXTRA_ARGS ?=
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
export MIN_CLK_ROUTING_LAYER = M5

# repair: hold at FF with margin, since the SRAM inputs need about 50 ps there
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# final report: M8 and M9 get the extraction rules' resistance
export PRE_FINAL_REPORT_TCL = $(HOOK_DIR)final_layers.tcl

# Port buffers: repair may not remove them after placement, and the placement's repair,
# which takes no such setting, has those it removed put back.
export SKIP_BUFFER_REMOVAL = 1
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(HOOK_DIR)port_buffers.tcl

# Extraction reads long nets slower than the placement estimate: one NAND2x1 across the
# core reached 463 ps of slew at SS against Liberty's 320 ps, so repair keeps a margin.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
