# Compact derivative: revision B's RTL in the 27,000 um2 outline, built in a folder of its own
# with its own settings, hooks and check figures, and signed off at 820 and 850 MHz from one
# routed layout

COMPACT_BUILD := build/compact
COMPACT_CONFIGS := siljan_txs_compact siljan_txs_compact-850

# Starting utilization is the floorplan's cells and SRAMs over the 26,874 um2 core, and the cap
# on the routed layout leaves the rows the share that the placement density allows (doc/plan.rst,
# Compact derivative).
COMPACT_FLOORPLAN_ARGS := --start-utilization 63.9 --channel 5
COMPACT_UTILIZATION_ARGS := --max 70

COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) RTL_SOURCE=head \
  FLOW_CONFIG=flow/compact/config.mk \
  FLOW_EXTRA_INPUTS="flow/compact/config.mk flow/compact/macro_place.tcl" \
  FLOORPLAN_CHECK_ARGS="$(COMPACT_FLOORPLAN_ARGS)" UTILIZATION_CHECK_ARGS="$(COMPACT_UTILIZATION_ARGS)" \
  IR_SCRIPT=flow/compact/ir_drop.tcl

.PHONY: compact compact-place compact-ir compact-layout compact-image compact-signoff compact-test-flow compact-test-checks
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

# the layout signed off at both periods, each followed by the own checks of the layout
compact-signoff: compact-layout $(COMPACT_BUILD)/design_850.json
	status=0; \
	for config in $(COMPACT_CONFIGS); do \
	  signoff run -j $(NUM_CORES) $(SIGNOFF_ARGS) signoff/$$config.toml || status=1; \
	done; \
	$(COMPACT_MAKE) signoff-scripts || status=1; \
	exit $$status

# continuous integration: through placement with the stop checks, the placed netlist's
# equivalence with the RTL, sign-off's early checks and the own checks
compact-test-flow:
	$(COMPACT_MAKE) place equiv checks
	$(COMPACT_MAKE) test-early SIGNOFF_CONFIG=signoff/siljan_txs_compact.toml

# the derivative's own check figures, each on a bad input, and its feed points against the
# base's, which its configurations must not take
compact-test-checks:
	! python3 scripts/check_floorplan.py --start tests/cases/floorplan_compact_bad.def \
	  --placed tests/cases/floorplan_compact_bad.def --config tests/cases/config_compact_bad.mk $(COMPACT_FLOORPLAN_ARGS)
	! python3 scripts/check_utilization.py tests/cases/overfull.def $(COMPACT_UTILIZATION_ARGS)
	! python3 scripts/check_sources.py tests/cases/sources_written.toml signoff/siljan_txs.common.toml
	python3 scripts/check_sources.py tests/cases/sources_written.toml signoff/siljan_txs_compact.common.toml
