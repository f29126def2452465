# ECO revisions: revision B by functional ECO on a copy of the routed base, then its 850 and
# 900 MHz grades by timing ECO on copies of revision B's routed layout
#
# Each revision keeps its work in build/REVISION. Its rounds run one after another on the
# routed database that the round before left, the first on make's copy of its start.

ECO_THREADS := 4
ECO_REVISIONS := revb revb-eco850 revb-eco900

revb_START := $(RESULTS)
revb_PERIOD_PS := 1219.5
revb_ROUNDS := round1 round2
# The functional rounds also time their start and result at the 900 MHz grade's period, where
# the scheduler's link credit mask must keep, after each round, the slack that it has on the base.
revb_CHECK_PERIOD_PS := 1111.1

# Rounds that route their touched nets list them, and sign-off's count of rerouted nets is held
# to those lists.
revb_TOUCHED := build/revb/round1/touched.txt build/revb/round2/touched.txt
revb-eco900_TOUCHED := build/revb-eco900/round1/touched.txt

revb-eco850_START := build/revb/final
revb-eco850_PERIOD_PS := 1176.5
revb-eco850_ROUNDS := round1
revb-eco850_DESIGN_PATCH := eco/design_850.patch

revb-eco900_START := build/revb/final
revb-eco900_PERIOD_PS := 1111.1
revb-eco900_ROUNDS := round1
revb-eco900_DESIGN_PATCH := eco/design_900.patch
# setup slack that the 900 MHz rounds' repair aims for, on sign-off's parasitics
revb-eco900_SETUP_MARGIN_PS := 5

# The rounds rerun when the content of their scripts or constraints changes, through the
# same hash stamps as the flow's stages.
ECO_HASH := $(FINISH_HASH)-$(call hash,$(sort $(wildcard eco/*.tcl)) scripts/splice_def.py \
  scripts/read_layout.tcl flow/view_parasitics.tcl constraints/func.sdc)

# The flow's GDS merge, run on a round's own folder: its layer file then finds the LEFs beside
# that folder's DEF, and the SLVT views join those of the base.
eco_flow = $(FLOW) WORK_HOME=$(CURDIR)/build/$(1)/flow NUM_CORES=$(ECO_THREADS) ASAP7_USE_VT="LVT RVT SLVT"
eco_gds = $(call eco_flow,$(1)) RESULTS_DIR=$(CURDIR)/$(2) LOG_DIR=$(CURDIR)/$(2) FLOW_VARIANT=$(notdir $(2)) \
  do-gds > $(2)/gds.log 2>&1 || { tail -20 $(2)/gds.log; exit 1; }

# parasitics of a DEF as sign-off extracts them
eco_extract = DEF_FILE=$(1) SPEF_FILE=$(2) openroad -threads $(ECO_THREADS) -exit flow/view_parasitics.tcl \
  > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }

# timing of a routed database on its parasitics at a period: $(1) database, $(2) parasitics,
# $(3) round folder, $(4) before or after, $(5) period
eco_timing = ECO_START=$(1) ECO_SPEF=$(2) ECO_OUT=$(3) ECO_STAGE=$(4) CLK_PERIOD_PS=$(5) \
  $(PNR_EXE) -threads $(ECO_THREADS) -exit eco/round_after.tcl > $(3)/$(4)_$(5).log 2>&1 \
  || { tail -20 $(3)/$(4)_$(5).log; exit 1; }

.PHONY: eco $(ECO_REVISIONS:%=eco-%) test-eco-checks
eco: $(ECO_REVISIONS:%=eco-%)

define eco_revision
.PHONY: eco-$(1) eco-cells-$(1) eco-equiv-$(1) signoff-$(1)
eco-$(1): build/$(1)/final/6_final.gds

# copy of the routed start, which the first round starts from
build/$(1)/base/6_final.odb: $($(1)_START)/6_final.gds
	@mkdir -p $$(@D)
	cp $(foreach kind,odb def v spef gds,$($(1)_START)/6_final.$(kind)) $$(@D)/

build/$(1)/base/start.spef: build/$(1)/base/6_final.odb $(STAMPS)/eco.hash
	$$(call eco_extract,build/$(1)/base/6_final.def,$$@)

build/$(1)/final/6_final.gds: build/$(1)/$(lastword $($(1)_ROUNDS))/6_final.gds
	@mkdir -p $$(@D)
	cp $$(foreach kind,odb def v spef,$$(<D)/6_final.$$(kind)) $$(@D)/
	cp $$< $$@

# at most 3% of the base's standard cells touched by the functional and timing rounds together
eco-cells-$(1): build/$(1)/final/6_final.gds
	python3 scripts/cells_touched.py build/revb/base/6_final.def build/$(1)/final/6_final.def

# The bench runs at the revision's period, so its design description is a patched copy.
build/$(1)/design.json: design.json $($(1)_DESIGN_PATCH)
	@mkdir -p $$(@D)
	cp design.json $$@
	$(if $($(1)_DESIGN_PATCH),patch -s -p1 -d $$(@D) < $($(1)_DESIGN_PATCH))

signoff-$(1): build/$(1)/final/6_final.gds build/$(1)/design.json revb-netlist
	signoff run -j $$(NUM_CORES) $$(SIGNOFF_ARGS) --out build/signoff/siljan_txs-$(1) signoff/siljan_txs-$(1).toml; \
	  status=$$$$?; $$(MAKE) --no-print-directory eco-cells-$(1) || status=1; \
	  $$(MAKE) --no-print-directory eco-equiv-$(1) || status=1; \
	  $(if $($(1)_TOUCHED),python3 scripts/rerouted_nets.py build/signoff/siljan_txs-$(1)/report.json \
	    $($(1)_TOUCHED) || status=1;) exit $$$$status
endef

# Rounds that route only the nets of new, resized and moved cells, and splice their wires into
# the round's DEF beside all others: $(1) revision, $(2) round, $(3) script, $(4) start database
# and parasitics
define routed_round
build/$(1)/$(2)/6_final.gds: $(4) $$(STAMPS)/eco.hash
	@mkdir -p $$(@D)
	ECO_START=$(word 1,$(4)) ECO_SPEF=$(word 2,$(4)) ECO_OUT=$$(@D) CLK_PERIOD_PS=$($(1)_PERIOD_PS) \
	  ECO_SETUP_MARGIN_PS=$($(1)_SETUP_MARGIN_PS) $$(PNR_EXE) -threads $(ECO_THREADS) -exit $(3) > $$(@D)/round.log 2>&1 \
	  || { tail -20 $$(@D)/round.log; exit 1; }
	if [ -s $$(@D)/touched.txt ]; then \
	  DEF_FILE=$$(@D)/patched.def TOUCHED_FILE=$$(@D)/touched.txt OUT_DEF=$$(@D)/routed.def \
	    $$(PNR_EXE) -threads $(ECO_THREADS) -exit eco/route_touched.tcl > $$(@D)/route.log 2>&1 \
	    || { tail -20 $$(@D)/route.log; exit 1; }; \
	  python3 scripts/splice_def.py $$(@D)/patched.def $$(@D)/routed.def $$(@D)/touched.txt $$(@D)/6_final.def; \
	else \
	  cp $$(@D)/patched.def $$(@D)/6_final.def; \
	fi
	DEF_FILE=$$(@D)/6_final.def ECO_OUT=$$(@D) $$(PNR_EXE) -threads $(ECO_THREADS) -exit eco/round_finish.tcl \
	  > $$(@D)/finish.log 2>&1 || { tail -20 $$(@D)/finish.log; exit 1; }
	$$(call eco_extract,$$(@D)/6_final.def,$$(@D)/6_final.spef)
	$$(call eco_timing,$$(@D)/6_final.odb,$$(@D)/6_final.spef,$$(@D),after,$($(1)_PERIOD_PS))
	$(if $($(1)_CHECK_PERIOD_PS),$$(call eco_timing,$(word 1,$(4)),$(word 2,$(4)),$$(@D),before,$($(1)_CHECK_PERIOD_PS)))
	$(if $($(1)_CHECK_PERIOD_PS),$$(call eco_timing,$$(@D)/6_final.odb,$$(@D)/6_final.spef,$$(@D),after,$($(1)_CHECK_PERIOD_PS)))
	$(if $($(1)_CHECK_PERIOD_PS),python3 scripts/link_mask_kept.py --period $($(1)_CHECK_PERIOD_PS) \
	  build/$(1)/$(firstword $($(1)_ROUNDS))/round.txt $$(@D)/round.txt)
	grep -v "^\(added\|resized\|swapped\|removed\|moved\) " $$(@D)/round.txt
	$$(call eco_gds,$(1),$$(@D))
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_revision,$(revision))))

# Revision B, round 1: the functional change, its new cells on free sites, their nets routed
$(eval $(call routed_round,revb,round1,eco/revb_round1.tcl,build/revb/base/6_final.odb build/revb/base/start.spef))

# Revision B, round 2: an APB reset abandons a context access, on round 1's routed layout, whose
# database and parasitics come with its GDS
build/revb/round1/6_final.odb build/revb/round1/6_final.spef: build/revb/round1/6_final.gds
	@test -f $@

$(eval $(call routed_round,revb,round2,eco/revb_round2.tcl,build/revb/round1/6_final.odb build/revb/round1/6_final.spef))

# The points where each round's layout netlist differs from its start's, register by register,
# must be exactly those that the round's change names.
eco-equiv-revb: build/revb/final/6_final.gds
	$(MAKE) --no-print-directory equiv-points NUM_CORES=$(ECO_THREADS) EQUIV_GOLDEN=build/revb/base/6_final.v \
	  EQUIV_CANDIDATE=build/revb/round1/6_final.v EQUIV_PAIR_DIR=build/revb/round1/points POINTS=eco/revb_points.txt
	$(MAKE) --no-print-directory equiv-points NUM_CORES=$(ECO_THREADS) EQUIV_GOLDEN=build/revb/round1/6_final.v \
	  EQUIV_CANDIDATE=build/revb/round2/6_final.v EQUIV_PAIR_DIR=build/revb/round2/points POINTS=eco/revb_round2_points.txt

# 850 MHz grade, round 1: repair on the router's parasitics, legalize, reroute, fill
build/revb-eco850/round1/6_final.gds: build/revb-eco850/base/6_final.odb $(STAMPS)/eco.hash
	@mkdir -p $(@D)
	ECO_START=$< ECO_OUT=$(@D) CLK_PERIOD_PS=$(revb-eco850_PERIOD_PS) \
	  $(PNR_EXE) -threads $(ECO_THREADS) -exit eco/round1.tcl > $(@D)/round.log 2>&1 || { tail -20 $(@D)/round.log; exit 1; }
	grep -v "^\(added\|resized\|swapped\|removed\|moved\) " $(@D)/round.txt
	$(call eco_gds,revb-eco850,$(@D))

# 900 MHz grade, round 1: repair on sign-off's parasitics, only touched nets routed
$(eval $(call routed_round,revb-eco900,round1,eco/eco900_round1.tcl,build/revb-eco900/base/6_final.odb build/revb-eco900/base/start.spef))

# each timing round's netlist proved equal to its start's
define timing_equiv
eco-equiv-$(1): build/$(1)/final/6_final.gds
	for round in $($(1)_ROUNDS); do \
	  $$(MAKE) --no-print-directory equiv-netlists NUM_CORES=$(ECO_THREADS) EQUIV_GOLDEN=build/$(1)/base/6_final.v \
	    EQUIV_CANDIDATE=build/$(1)/$$$$round/6_final.v EQUIV_PAIR_DIR=build/$(1)/$$$$round/equiv || exit 1; \
	done
endef
$(foreach revision,revb-eco850 revb-eco900,$(eval $(call timing_equiv,$(revision))))

# the touched-cell count, the splice, the rerouted-net count and the link mask's slack must
# fail on their bad inputs
test-eco-checks:
	! python3 scripts/cells_touched.py tests/cases/eco_start.def tests/cases/eco_overtouched.def
	@mkdir -p build/checks
	! python3 scripts/splice_def.py tests/cases/splice_patched.def tests/cases/splice_scratch_unheld.def \
	  tests/cases/splice_touched.txt build/checks/splice_bad.def
	! python3 scripts/rerouted_nets.py tests/cases/rerouted_report.json tests/cases/splice_touched.txt
	! python3 scripts/link_mask_kept.py --period 1111.1 tests/cases/link_mask_lost.txt
