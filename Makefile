# Siljan-TXS build
#
# Each stage reruns when the content of its inputs changes: a stage's stamp holds a hash of
# its input files and of the stage before it, and is rewritten only when that hash moves.

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build/flow
NUM_CORES ?= 8
# The flow repairs every core path at the 850 MHz revision's period.
FLOW_CLK_PERIOD_PS ?= 1176.5
RTL_LIST ?= $(BUILD)/rtl.f

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export PROJECT_DIR := $(CURDIR)
export CLK_PERIOD_PS := $(FLOW_CLK_PERIOD_PS)

RESULTS := $(BUILD)/results/asap7/siljan_txs/base
STAMPS := $(BUILD)/stamps
CHECKS := $(BUILD)/checks
# The compact derivative builds with its own settings file and hooks, which are hashed with the
# base's, and holds its layout to its own floorplan and utilization figures.
FLOW_CONFIG ?= flow/config.mk
FLOW_EXTRA_INPUTS ?=
FLOORPLAN_CHECK_ARGS ?=
UTILIZATION_CHECK_ARGS ?=
IR_SCRIPT ?= flow/ir_drop.tcl
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
       WORK_HOME=$(CURDIR)/$(BUILD) NUM_CORES=$(NUM_CORES)

# rtl/ holds revision B. The routed base is built from the frozen RTL, which revision B's
# patches give when applied in reverse to a copy of rtl/, newest first; RTL_SOURCE=head builds
# rtl/ as it stands, in a build folder of its own (REVB_BUILD). The base's stages follow the
# frozen RTL's content, so a change to rtl/ that its patch records leaves them as they are.
RTL_SOURCE ?= frozen
REVB_BUILD := build/revb_flow
REVB_PATCHES := eco/revb_round2.patch eco/revb.patch
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(RTL_SOURCE),frozen)
FROZEN_RTL := $(BUILD)/frozen
RTL_FILES := $(patsubst rtl/%,$(FROZEN_RTL)/rtl/%,$(DESIGN_FILES))
FROZEN_HASH := $(shell scripts/frozen_rtl.sh --hash $(REVB_PATCHES))
RTL_HASH := frozen-$(if $(FROZEN_HASH),$(FROZEN_HASH),unknown)
else
RTL_FILES := $(DESIGN_FILES)
RTL_HASH := $(shell cat $(DESIGN_FILES) | sha256sum | cut -c1-16)
endif

hash = $(shell cat $(1) /dev/null | sha256sum | cut -c1-16)
SYNTH_HASH := $(RTL_HASH)-$(call hash,design.json tools/synth.tcl tools/tools.mk constraints/func.sdc)-$(FLOW_CLK_PERIOD_PS)
FLOORPLAN_HASH := $(SYNTH_HASH)-$(call hash,flow/config.mk flow/scan_swap.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl $(FLOW_EXTRA_INPUTS))
PLACE_HASH := $(FLOORPLAN_HASH)-$(call hash,flow/pins.tcl flow/scan_stitch.tcl flow/port_buffers.tcl)
CHECK_HASH := $(PLACE_HASH)-$(call hash,flow/place_checks.tcl constraints/func.sdc constraints/shift.sdc)
CTS_HASH := $(PLACE_HASH)-$(call hash,flow/clock_trunk.tcl flow/clock_repair.tcl)
GRT_HASH := $(CTS_HASH)
ROUTE_HASH := $(GRT_HASH)
FINISH_HASH := $(ROUTE_HASH)-$(call hash,flow/final_layers.tcl)

.PHONY: all netlist revb-netlist synth floorplan place cts grt route finish ir signoff signoff-scripts check-clock check-scan check-scan-final scan-sim test-layout-checks check-floorplan check-utilization check-slvt checks test-checks image clean FORCE
all: place checks

$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@echo '$($(shell echo $* | tr a-z A-Z)_HASH)' | cmp -s - $@ || echo '$($(shell echo $* | tr a-z A-Z)_HASH)' > $@

# synthesis
synth: $(RESULTS)/1_synth.odb
netlist: $(BUILD)/synth/siljan_txs.v

# revision B's own synthesis, which its sign-off compares the layouts with
revb-netlist:
	$(MAKE) --no-print-directory BUILD=$(REVB_BUILD) RTL_SOURCE=head netlist

# A patch that no longer applies in reverse stops the build before it uses the copy.
ifneq ($(FROZEN_RTL),)
$(FROZEN_RTL)/rtl.ok: $(STAMPS)/synth.hash
	scripts/frozen_rtl.sh $(FROZEN_RTL) $(REVB_PATCHES)
	touch $@
endif

$(RTL_LIST): $(STAMPS)/synth.hash $(if $(FROZEN_RTL),$(FROZEN_RTL)/rtl.ok)
	@mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) > $@

$(BUILD)/synth/siljan_txs.v: $(STAMPS)/synth.hash $(RTL_LIST)
	@mkdir -p $(@D)
	$(SYNTH_CMD) $(RTL_LIST) $(BUILD)/synth > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(BUILD)/synth/synth.log

$(RESULTS)/1_synth.odb: $(BUILD)/synth/siljan_txs.v
	@mkdir -p $(RESULTS)
	cp $< $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

# floorplan, SRAMs, taps and grid
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash $(RESULTS)/1_synth.odb
	$(FLOW) do-floorplan
	$(FLOW) ODB_FILE=$(RESULTS)/2_floorplan.odb DEF_FILE=$(RESULTS)/2_floorplan.def \
	  RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_write_def run > /dev/null

# global placement, repair and the placed DEF, held to the checks that stop the build
place: $(CHECKS)/place.ok

$(RESULTS)/3_6_place_repair_timing.odb: $(STAMPS)/place.hash $(RESULTS)/2_floorplan.odb
	$(FLOW) do-place do-3_6_place_repair_timing

$(CHECKS)/place.ok: $(STAMPS)/check.hash $(RESULTS)/3_6_place_repair_timing.odb
	@mkdir -p $(CHECKS)
	rm -f $@
	for mode in func shift; do \
	  $(FLOW) CHECK_MODE=$$mode CHECK_DIR=$(CURDIR)/$(CHECKS) PLACED_DB=$(CURDIR)/$(RESULTS)/3_6_place_repair_timing.odb \
	    RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl RUN_LOG_NAME_STEM=3_checks_$$mode run > $(CHECKS)/$$mode.log 2>&1 \
	  || { cat $(CHECKS)/$$mode.failures.txt 2>/dev/null || tail -5 $(CHECKS)/$$mode.log; exit 1; }; \
	  cat $(CHECKS)/$$mode.timing.txt; \
	done
	touch $@

# clock tree from the repaired placement, then timing repair against it
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.hash $(CHECKS)/place.ok
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(FLOW) do-cts

# global route, judged before detailed route
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.hash $(RESULTS)/4_cts.odb
	$(FLOW) do-5_1_grt

# detailed route and filler cells
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(STAMPS)/route.hash $(RESULTS)/5_1_grt.odb
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final report, DEF and the merged GDS
finish: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(STAMPS)/finish.hash $(RESULTS)/5_route.odb
	$(FLOW) do-finish
	$(FLOW) do-gds

# static drop on the placed grid, with the SRAM powers
ir: $(CHECKS)/place.ok
	$(FLOW) IR_DIR=$(CURDIR)/$(BUILD)/ir PLACED_DB=$(CURDIR)/$(RESULTS)/3_6_place_repair_timing.odb \
	  RUN_SCRIPT=$(CURDIR)/$(IR_SCRIPT) RUN_LOG_NAME_STEM=3_ir run > $(BUILD)/ir.log 2>&1 || { tail -5 $(BUILD)/ir.log; exit 1; }
	cat $(BUILD)/ir/ir.txt

# own checks of the targets that sign-off does not measure
check-floorplan: $(RESULTS)/2_floorplan.odb $(CHECKS)/place.ok
	python3 scripts/check_floorplan.py --start $(RESULTS)/2_floorplan.def \
	  --placed $(CHECKS)/siljan_txs.placed.def --config $(FLOW_CONFIG) $(FLOORPLAN_CHECK_ARGS)

check-utilization: $(CHECKS)/place.ok
	python3 scripts/check_utilization.py $(CHECKS)/siljan_txs.placed.def $(UTILIZATION_CHECK_ARGS)

check-slvt: $(CHECKS)/place.ok
	python3 scripts/check_slvt.py $(CHECKS)/siljan_txs.placed.def

check-scan: $(CHECKS)/place.ok
	python3 scripts/check_scan.py $(CHECKS)/siljan_txs.placed.def

checks: check-floorplan check-utilization check-slvt check-scan

# own checks of the routed layout, run after sign-off, on the revision that REVISION names
REVISION ?= base
ifeq ($(REVISION),base)
FINAL_DIR := $(RESULTS)
REVISION_BUILD := $(BUILD)
else
FINAL_DIR := build/$(REVISION)/final
REVISION_BUILD := build/$(REVISION)
endif
FINAL_DEF := $(FINAL_DIR)/6_final.def
# revision B's layouts are compared with rtl/ and guided by its own synthesis
ifeq ($(REVISION),base)
REVISION_RTL := $(RTL_FILES)
REVISION_STAGES := $(BUILD)/synth/stages
else
REVISION_RTL := $(DESIGN_FILES)
REVISION_STAGES := $(REVB_BUILD)/synth/stages
endif
FINAL := $(FINAL_DIR)/6_final.gds
SCAN := $(REVISION_BUILD)/scan
CLOCK := $(REVISION_BUILD)/clock
SRAM_MODELS := $(foreach m,fakeram_256x64 fakeram_256x128 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/verilog/$(m).v)

# skew and insertion delay of clk at each corner, on parasitics extracted as sign-off does, so
# that every revision is measured alike
$(CLOCK)/layout.spef: $(FINAL) flow/view_parasitics.tcl scripts/read_layout.tcl
	@mkdir -p $(@D)
	DEF_FILE=$(FINAL_DEF) SPEF_FILE=$@ openroad -threads 4 -exit flow/view_parasitics.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }

check-clock: $(CLOCK)/layout.spef
	for corner in SS TT FF; do \
	  DEF_FILE=$(FINAL_DEF) SPEF_FILE=$< CORNER=$$corner OUT_FILE=$(CLOCK)/$$corner.txt \
	    $(PNR_EXE) -exit scripts/clock_tree.tcl > $(CLOCK)/$$corner.log 2>&1; status=$$?; \
	  cat $(CLOCK)/$$corner.txt 2>/dev/null; grep -h "FAIL\|Error" $(CLOCK)/$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

$(SCAN)/cells.v: scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $@

# chains traced on the routed DEF, then a shift through each of them on the final netlist
check-scan-final: $(FINAL)
	@mkdir -p $(SCAN)
	python3 scripts/check_scan.py $(FINAL_DEF) --plusargs $(SCAN)/chains.args

scan-sim: check-scan-final $(SCAN)/cells.v
	$(SCAN_SIM) scripts/scan_shift_tb.sv $(FINAL_DIR)/6_final.v $(SCAN)/cells.v $(SRAM_MODELS) \
	  -f $(SCAN)/chains.args > $(SCAN)/shift.log 2>&1 || { grep -h "chain\|rror" $(SCAN)/shift.log | tail -12; exit 1; }
	grep -h "^chain" $(SCAN)/shift.log

signoff-scripts: $(FINAL)
	status=0; \
	python3 scripts/check_utilization.py $(FINAL_DEF) $(UTILIZATION_CHECK_ARGS) || status=1; \
	python3 scripts/check_slvt.py $(FINAL_DEF) || status=1; \
	python3 scripts/check_floorplan.py --start $(RESULTS)/2_floorplan.def --placed $(FINAL_DEF) --config $(FLOW_CONFIG) $(FLOORPLAN_CHECK_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-clock || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory equiv EQUIV_DB=$(FINAL_DIR)/6_final.odb EQUIV_DIR=$(REVISION_BUILD)/equiv \
	  EQUIV_RTL="$(REVISION_RTL)" EQUIV_STAGES=$(REVISION_STAGES) || status=1; \
	$(MAKE) --no-print-directory -f tools/sim.mk reset-check NETLIST=$(FINAL_DIR)/6_final.v \
	  RESET_DIR=$(REVISION_BUILD)/reset_check || status=1; \
	exit $$status

# Sign-off of everything that the head ships. The base, rebuilt from the frozen RTL, must equal
# release 1.1's routed base; the points where revision B's synthesis differs from the frozen
# netlist must be those that the change names; then the command runs on each of revision B's
# grades, followed by the own checks of its routed layout; last, the compact derivative is built
# and signed off at both periods. Every one of them must pass.
# SIGNOFF_ARGS passes options to the command, such as --record after a change that moves its
# figures, or --release.
SIGNOFF_ARGS ?=
signoff: $(RESULTS)/6_final.gds eco
	status=0; \
	scripts/check_base_def.sh $(FINAL_DEF) runs/base_def.sha256 || status=1; \
	$(MAKE) --no-print-directory revb-points || status=1; \
	for revision in $(ECO_REVISIONS); do \
	  $(MAKE) --no-print-directory signoff-$$revision || status=1; \
	  $(MAKE) --no-print-directory signoff-scripts REVISION=$$revision || status=1; \
	done; \
	$(MAKE) --no-print-directory compact-signoff || status=1; \
	exit $$status

# The change's points: the frozen netlist against revision B's own synthesis, register by register,
# against those that both rounds name
REVB_POINTS := eco/revb_points.txt eco/revb_round2_points.txt
.PHONY: revb-points
revb-points: $(BUILD)/synth/siljan_txs.v revb-netlist
	$(MAKE) --no-print-directory equiv-points EQUIV_GOLDEN=$(BUILD)/synth/siljan_txs.v \
	  EQUIV_CANDIDATE=$(REVB_BUILD)/synth/siljan_txs.v EQUIV_PAIR_DIR=$(BUILD)/revb_points POINTS="$(REVB_POINTS)"

# each own check must fail on its bad input
test-checks:
	! python3 scripts/check_utilization.py tests/cases/overfull.def
	! python3 scripts/check_slvt.py tests/cases/slvt_heavy.def
	! python3 scripts/check_floorplan.py --start tests/cases/floorplan_bad.def \
	  --placed tests/cases/floorplan_bad.def --config tests/cases/config_bad.mk
	! python3 scripts/check_scan.py tests/cases/scan_crossed.def
	! scripts/check_base_def.sh tests/cases/overfull.def runs/base_def.sha256
	$(MAKE) --no-print-directory test-view-check
	$(MAKE) --no-print-directory -f tools/sim.mk test-reset-check
	$(MAKE) --no-print-directory test-eco-checks
	$(MAKE) --no-print-directory revb-points
	! $(MAKE) --no-print-directory equiv-points EQUIV_GOLDEN=$(BUILD)/synth/siljan_txs.v \
	  EQUIV_CANDIDATE=$(REVB_BUILD)/synth/siljan_txs.v EQUIV_PAIR_DIR=$(BUILD)/revb_points_short \
	  POINTS=tests/cases/revb_points_short.txt

# The bench's credit run must fail on each link mask mutant. Two bench builds take about ten
# minutes, so this stays out of make test.
BENCH_MASKS := link_mask_open link_mask_late
.PHONY: test-bench-masks
test-bench-masks:
	for mutant in $(BENCH_MASKS); do \
	  rm -rf build/checks/$$mutant && mkdir -p build/checks/$$mutant && cp -r rtl build/checks/$$mutant/rtl && \
	  patch -s -p1 -d build/checks/$$mutant < tests/cases/$$mutant.patch && \
	  ! scripts/bench.sh --rtl build/checks/$$mutant/rtl --build build/checks/$$mutant/tb +test=credit +seed=7 \
	    > build/checks/$$mutant/bench.log 2>&1 || { tail -5 build/checks/$$mutant/bench.log; exit 1; }; \
	  grep -h "BENCH FAIL" build/checks/$$mutant/bench.log; \
	done

# the bench at both ends of the NUM_PORTS range, built without optimization to take minutes
bench-range:
	status=0; \
	for ports in 640 1024; do scripts/bench.sh --num-ports $$ports --jobs $(NUM_CORES) --opt 0 || status=1; done; \
	exit $$status

# the layout's own checks on built bad inputs: the placement before its clock tree, and the
# final netlist with one scan input tied low
test-layout-checks: $(CHECKS)/place.ok check-scan-final $(SCAN)/cells.v
	! DEF_FILE=$(CHECKS)/siljan_txs.placed.def CORNER=SS OUT_FILE=$(CLOCK)/untreed.txt \
	  $(PNR_EXE) -exit scripts/clock_tree.tcl > $(CLOCK)/untreed.log 2>&1
	grep -h FAIL $(CLOCK)/untreed.log
	python3 scripts/break_chain.py $(RESULTS)/6_final.v $(SCAN)/broken.v
	! $(SCAN_SIM) scripts/scan_shift_tb.sv $(SCAN)/broken.v $(SCAN)/cells.v $(SRAM_MODELS) \
	  -f $(SCAN)/chains.args > $(SCAN)/broken.log 2>&1
	grep -h "wrong" $(SCAN)/broken.log | grep -v " 0 wrong"

# picture of the routed design: cells, SRAMs and the clock wires, in 64 colours
image: $(RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$(BUILD)/routed_full.png \
	  openroad -exit scripts/layout_image.tcl > $(BUILD)/image.log 2>&1
	magick $(BUILD)/routed_full.png -colors 64 PNG8:$(BUILD)/routed.png

include tools/equiv.mk
include eco/eco.mk
include flow/compact/compact.mk
include flow/views.mk

# The test command of continuous integration: the function checks of sign-off on revision B's
# RTL and bench, the bench at 640 and 1,024 ports, the own checks on their bad inputs and the
# change's points, and revision B and the compact derivative through the flow to placement with
# their stop checks, the placed netlists' equivalence with the RTL, sign-off's early checks and
# the own layout checks.
SIGNOFF_CONFIG := signoff/siljan_txs-revb.toml
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test test-function test-early test-flow bench-range
# Two parts side by side on 14 of the machine's 15 cores, every step on a fixed thread count:
# sign-off's function checks on 7 threads, and beside them the bench at both ends of the
# NUM_PORTS range and the own checks on their bad inputs on 7, then the two flows to placement,
# revision B's on 3 threads and the compact derivative's on 4. Revision B's netlist is built by
# test-checks, and the compact derivative's synthesis takes 8 threads in any case. Each part's
# lines are marked with its name, and the rule fails if either part fails.
test:
	( $(MAKE) --no-print-directory test-function NUM_CORES=7 2>&1 | sed -u 's/^/function: /' ) & function_part=$$!; \
	( { $(MAKE) --no-print-directory bench-range NUM_CORES=7 && $(MAKE) --no-print-directory test-checks && \
	    $(MAKE) --no-print-directory compact-test-checks && $(MAKE) --no-print-directory test-flows; } 2>&1 | \
	  sed -u 's/^/checks: /' ) & checks_part=$$!; \
	status=0; \
	wait $$function_part || { echo "FAIL: sign-off's function checks"; status=1; }; \
	wait $$checks_part || { echo "FAIL: the bench at 640 and 1,024 ports, the own checks or the flows to placement"; status=1; }; \
	exit $$status

.PHONY: test-flows
test-flows:
	( $(MAKE) --no-print-directory test-flow NUM_CORES=3 2>&1 | sed -u 's/^/revb: /' ) & revb=$$!; \
	( $(MAKE) --no-print-directory compact-test-flow NUM_CORES=4 2>&1 | sed -u 's/^/compact: /' ) & compact=$$!; \
	status=0; \
	wait $$revb || { echo "FAIL: revision B's flow to placement"; status=1; }; \
	wait $$compact || { echo "FAIL: the compact derivative's flow to placement"; status=1; }; \
	exit $$status

test-flow:
	$(MAKE) --no-print-directory BUILD=$(REVB_BUILD) RTL_SOURCE=head place equiv test-early checks

test-function:
	signoff run -j $(NUM_CORES) --only $(FUNCTION_CHECKS) --out build/signoff/test_function $(SIGNOFF_CONFIG)

# EARLY_OUT keeps the compact derivative's run apart from revision B's.
test-early: EARLY_OUT ?= build/signoff/test_early
test-early: $(CHECKS)/place.ok
	signoff run -j $(NUM_CORES) --early $(CHECKS)/siljan_txs.placed.def --out $(EARLY_OUT) $(SIGNOFF_CONFIG)

clean:
	rm -rf $(BUILD)
