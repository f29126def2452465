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
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(BUILD) NUM_CORES=$(NUM_CORES)

ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

hash = $(shell cat $(1) /dev/null | sha256sum | cut -c1-16)
SYNTH_HASH := $(call hash,$(RTL_FILES) design.json tools/synth.tcl tools/tools.mk constraints/func.sdc)-$(FLOW_CLK_PERIOD_PS)
FLOORPLAN_HASH := $(SYNTH_HASH)-$(call hash,flow/config.mk flow/scan_swap.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl)
PLACE_HASH := $(FLOORPLAN_HASH)-$(call hash,flow/pins.tcl)
CHECK_HASH := $(PLACE_HASH)-$(call hash,flow/place_checks.tcl constraints/func.sdc constraints/shift.sdc)

.PHONY: all synth floorplan place ir check-floorplan check-utilization check-slvt checks test-checks image clean FORCE
all: place checks

$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@echo '$($(shell echo $* | tr a-z A-Z)_HASH)' | cmp -s - $@ || echo '$($(shell echo $* | tr a-z A-Z)_HASH)' > $@

# synthesis
synth: $(RESULTS)/1_synth.odb

$(RTL_LIST): $(STAMPS)/synth.hash
	@mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) > $@

$(BUILD)/synth/siljan_txs.v: $(STAMPS)/synth.hash $(RTL_LIST)
	@mkdir -p $(@D)
	$(SYNTH_CMD) $(RTL_LIST) $(BUILD)/synth > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	grep -h "FLOW-040" $(BUILD)/synth/synth.log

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

# static drop on the placed grid, with the SRAM powers
ir: $(CHECKS)/place.ok
	$(FLOW) IR_DIR=$(CURDIR)/$(BUILD)/ir PLACED_DB=$(CURDIR)/$(RESULTS)/3_6_place_repair_timing.odb \
	  RUN_SCRIPT=$(CURDIR)/flow/ir_drop.tcl RUN_LOG_NAME_STEM=3_ir run > $(BUILD)/ir.log 2>&1 || { tail -5 $(BUILD)/ir.log; exit 1; }
	cat $(BUILD)/ir/ir.txt

# own checks of the targets that sign-off does not measure
check-floorplan: $(RESULTS)/2_floorplan.odb $(CHECKS)/place.ok
	python3 scripts/check_floorplan.py --start $(RESULTS)/2_floorplan.def \
	  --placed $(CHECKS)/siljan_txs.placed.def --config flow/config.mk

check-utilization: $(CHECKS)/place.ok
	python3 scripts/check_utilization.py $(CHECKS)/siljan_txs.placed.def

check-slvt: $(CHECKS)/place.ok
	python3 scripts/check_slvt.py $(CHECKS)/siljan_txs.placed.def

checks: check-floorplan check-utilization check-slvt

# each own check must fail on its bad input
test-checks:
	! python3 scripts/check_utilization.py tests/cases/overfull.def
	! python3 scripts/check_slvt.py tests/cases/slvt_heavy.def
	! python3 scripts/check_floorplan.py --start tests/cases/floorplan_bad.def \
	  --placed tests/cases/floorplan_bad.def --config tests/cases/config_bad.mk

# picture of the placed design, without the M8 and M9 mesh
image: $(CHECKS)/place.ok
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(CHECKS)/siljan_txs.placed.def IMAGE_FILE=$(BUILD)/placed.png \
	  openroad -exit scripts/layout_image.tcl > $(BUILD)/image.log 2>&1

clean:
	rm -rf $(BUILD)
