# Compact derivative: revision B's RTL in the 27,000 um2 outline, built in a folder of its own
# with its own settings, hooks and check figures, and signed off at 820 and 850 MHz from one
# routed layout

COMPACT_BUILD := build/compact
COMPACT_CONFIGS := siljan_txs_compact siljan_txs_compact-850

# Starting utilization is the floorplan's cells and SRAMs over the 26,874 um2 core, and the cap
# on the routed layout leaves the rows the share that the placement density allows. The lane
# tiles keep 5 um pin channels and the descriptor row 8 um (doc/plan.rst, Compact derivative).
COMPACT_CHANNEL_ARGS := --channel 5 --channel-master fakeram_256x128=8
COMPACT_FLOORPLAN_ARGS := --start-utilization 63.9 $(COMPACT_CHANNEL_ARGS)
COMPACT_UTILIZATION_ARGS := --max 70

include tools/repair.mk
COMPACT_HOOKS := flow/compact/macro_place.tcl flow/compact/clock_repair.tcl flow/compact/hold_repair.tcl \
  flow/compact/scan_hops.tcl flow/compact/sram_aim.tcl flow/compact/route_repair.tcl

COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) RTL_SOURCE=head \
  FLOW_CONFIG=flow/compact/config.mk \
  FLOW_EXTRA_INPUTS="flow/compact/config.mk $(COMPACT_HOOKS) tools/repair.mk" \
  COMPACT_HOLD_REPAIR_ARGS="$(PNR_HOLD_REPAIR_ARGS)" \
  FLOORPLAN_CHECK_ARGS="$(COMPACT_FLOORPLAN_ARGS)" UTILIZATION_CHECK_ARGS="$(COMPACT_UTILIZATION_ARGS)" \
  IR_SCRIPT=flow/compact/ir_drop.tcl

.PHONY: compact compact-place compact-ir compact-layout compact-image compact-signoff compact-test-flow compact-test-checks \
  compact-hold
compact: compact-signoff

# placement with the stop checks and the own floorplan, utilization, Vt and scan checks
compact-place:
	$(COMPACT_MAKE) place checks

# static drop on the placed grid; the feed points that it writes must be the sign-off part's
compact-ir:
	$(COMPACT_MAKE) ir
	python3 scripts/check_sources.py $(COMPACT_BUILD)/ir/sources.toml signoff/siljan_txs_compact.common.toml

compact-layout:
	$(COMPACT_MAKE) finish

# Hold cells of the routed layout: count, masters, area, where their chains end and their power in
# sign-off's per-instance tables at both periods, held to half of release 1.3's count and area
# (runs/compact_hold_baseline.json, written by this script on release 1.3's layout)
COMPACT_POWER_TABLES := $(foreach config,$(COMPACT_CONFIGS),build/signoff/$(config)/power/instances.tsv)
compact-hold: $(COMPACT_BUILD)/results/asap7/siljan_txs/base/6_final.gds
	python3 scripts/hold_cells.py $(COMPACT_BUILD)/results/asap7/siljan_txs/base/6_final.def \
	  $(foreach table,$(COMPACT_POWER_TABLES),--power $(table)) \
	  --baseline runs/compact_hold_baseline.json --max-share 0.5 --json $(COMPACT_BUILD)/hold_cells.json

# hand-off views of the layout at 820 MHz: make views REVISION=compact
compact_PERIOD_PS := 1219.5
ifeq ($(REVISION),compact)
FINAL_DIR := $(COMPACT_BUILD)/results/asap7/siljan_txs/base
endif

# picture of the routed layout, in build/compact/routed.png
compact-image:
	$(COMPACT_MAKE) image

# The 850 MHz grade's bench runs at its period, from a patched copy of design.json.
$(COMPACT_BUILD)/design_850.json: design.json eco/design_850.patch
	@mkdir -p $(@D)
	cp design.json $@
	patch -s $@ < eco/design_850.patch

# The feed points are checked first, so that a mismatch stops the run before routing. Then the
# layout is signed off at both periods, each followed by the own checks of the layout.
compact-signoff: $(COMPACT_BUILD)/design_850.json
	$(MAKE) --no-print-directory compact-ir
	$(MAKE) --no-print-directory compact-layout
	status=0; \
	for config in $(COMPACT_CONFIGS); do \
	  signoff run -j $(NUM_CORES) $(SIGNOFF_ARGS) signoff/$$config.toml || status=1; \
	done; \
	$(COMPACT_MAKE) signoff-scripts || status=1; \
	$(MAKE) --no-print-directory compact-hold || status=1; \
	exit $$status

# continuous integration: through placement with the stop checks, the placed netlist's
# equivalence with the RTL, sign-off's early checks and the own checks
compact-test-flow:
	$(COMPACT_MAKE) place equiv checks
	$(COMPACT_MAKE) test-early SIGNOFF_CONFIG=signoff/siljan_txs_compact.toml EARLY_OUT=build/signoff/test_early_compact

# The derivative's own check figures, each on a bad input, and its feed points against the
# base's, which its configurations must not take. The SRAMs of floorplan_compact_narrow.def
# stand where the derivative's do but for a 6.5 um descriptor channel, so the check passes it at
# the lane tiles' width and must fail it at the descriptor row's.
compact-test-checks:
	! python3 scripts/check_floorplan.py --start tests/cases/floorplan_compact_bad.def \
	  --placed tests/cases/floorplan_compact_bad.def --config tests/cases/config_compact_bad.mk $(COMPACT_FLOORPLAN_ARGS)
	python3 scripts/check_floorplan.py --start tests/cases/floorplan_compact_narrow.def \
	  --placed tests/cases/floorplan_compact_narrow.def --config flow/compact/config.mk --start-utilization 36.6 --channel 5
	! python3 scripts/check_floorplan.py --start tests/cases/floorplan_compact_narrow.def \
	  --placed tests/cases/floorplan_compact_narrow.def --config flow/compact/config.mk --start-utilization 36.6 \
	  $(COMPACT_CHANNEL_ARGS)
	! python3 scripts/check_utilization.py tests/cases/overfull.def $(COMPACT_UTILIZATION_ARGS)
	! python3 scripts/check_sources.py tests/cases/sources_written.toml signoff/siljan_txs.common.toml
	python3 scripts/check_sources.py tests/cases/sources_written.toml signoff/siljan_txs_compact.common.toml
	! python3 scripts/hold_cells.py tests/cases/hold_no_components.def
	! python3 scripts/hold_cells.py tests/cases/hold_unknown_master.def
	@mkdir -p $(COMPACT_BUILD)/checks
	python3 scripts/hold_cells.py tests/cases/hold_chains.def --json $(COMPACT_BUILD)/checks/hold_chains.json
	python3 -c 'import json, sys; figures = json.load(open(sys.argv[1])); \
	  split = [figures[key][kind] for key in ("by_kind", "endpoints_by_kind") for kind in figures["kind_order"]]; \
	  sys.exit(None if split == [3, 1, 1, 1, 1, 2, 1, 1, 1, 1] else f"FAIL: hold chain split {split}")' \
	  $(COMPACT_BUILD)/checks/hold_chains.json
	! python3 scripts/hold_cells.py tests/cases/hold_chains.def --baseline tests/cases/hold_chains_baseline.json --max-share 0.5
