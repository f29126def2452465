# Timing ECO revisions on a copy of the routed base: their rounds, checks and sign-off
#
# Each revision keeps its work in build/REVISION. Its rounds run one after another on the
# routed database that the round before left, the first on make's copy of the base.

ECO_THREADS := 4
ECO_REVISIONS := eco850 eco900

eco850_PERIOD_PS := 1176.5
eco850_ROUNDS := round1
eco900_PERIOD_PS := 1111.1
eco900_ROUNDS := round1
# setup slack that the 900 MHz rounds' repair aims for, on sign-off's parasitics
eco900_SETUP_MARGIN_PS := 5
# Its rounds list the nets that they route, to which sign-off's count of rerouted nets is held.
eco900_TOUCHED = $(eco900_ROUNDS:%=build/eco900/%/touched.txt)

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

.PHONY: eco $(ECO_REVISIONS:%=eco-%) test-eco-checks
eco: $(ECO_REVISIONS:%=eco-%)

define eco_revision
.PHONY: eco-$(1) eco-cells-$(1) eco-equiv-$(1) signoff-$(1)
eco-$(1): build/$(1)/final/6_final.gds

# copy of the routed base, which the first round starts from
build/$(1)/base/6_final.odb: $(RESULTS)/6_final.gds
	@mkdir -p $$(@D)
	cp $(foreach kind,odb def v spef sdc gds,$(RESULTS)/6_final.$(kind)) $$(@D)/

build/$(1)/final/6_final.gds: build/$(1)/$(lastword $($(1)_ROUNDS))/6_final.gds
	@mkdir -p $$(@D)
	cp $$(foreach kind,odb def v spef,$$(<D)/6_final.$$(kind)) $$(@D)/
	cp $$< $$@

# at most 3% of the base's standard cells touched over all rounds
eco-cells-$(1): build/$(1)/final/6_final.gds
	python3 scripts/cells_touched.py build/$(1)/base/6_final.def build/$(1)/final/6_final.def

# each round's netlist proved equal to the frozen base's
eco-equiv-$(1): build/$(1)/final/6_final.gds
	for round in $($(1)_ROUNDS); do \
	  $$(MAKE) --no-print-directory equiv-netlists NUM_CORES=$(ECO_THREADS) EQUIV_GOLDEN=build/$(1)/base/6_final.v \
	    EQUIV_CANDIDATE=build/$(1)/$$$$round/6_final.v EQUIV_PAIR_DIR=build/$(1)/$$$$round/equiv || exit 1; \
	done

# The revision's bench runs at its own period, so its design description is a patched copy.
build/$(1)/design.json: design.json eco/design_$(1:eco%=%).patch
	@mkdir -p $$(@D)
	cp design.json $$@
	patch -s -p1 -d $$(@D) < eco/design_$(1:eco%=%).patch

signoff-$(1): build/$(1)/final/6_final.gds build/$(1)/design.json
	signoff run -j $$(NUM_CORES) $$(SIGNOFF_ARGS) --out build/signoff/siljan_txs-$(1) signoff/siljan_txs-$(1).toml; \
	  status=$$$$?; $$(MAKE) --no-print-directory eco-cells-$(1) || status=1; \
	  $$(MAKE) --no-print-directory eco-equiv-$(1) || status=1; \
	  $(if $($(1)_TOUCHED),python3 scripts/rerouted_nets.py build/signoff/siljan_txs-$(1)/report.json \
	    $($(1)_TOUCHED) || status=1;) exit $$$$status
endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_revision,$(revision))))

# 850 MHz, round 1: repair on the router's parasitics, legalize, reroute, fill
build/eco850/round1/6_final.gds: build/eco850/base/6_final.odb $(STAMPS)/eco.hash
	@mkdir -p $(@D)
	ECO_START=$< ECO_OUT=$(@D) CLK_PERIOD_PS=$(eco850_PERIOD_PS) \
	  $(PNR_EXE) -threads $(ECO_THREADS) -exit eco/round1.tcl > $(@D)/round.log 2>&1 || { tail -20 $(@D)/round.log; exit 1; }
	grep -v "^\(added\|resized\|swapped\|removed\|moved\) " $(@D)/round.txt
	$(call eco_gds,eco850,$(@D))

# 900 MHz rounds: repair on sign-off's parasitics; only the nets of new, resized and moved
# cells are routed again, and their wires are spliced into the round's DEF beside the others
build/eco900/base/start.spef: build/eco900/base/6_final.odb $(STAMPS)/eco.hash
	$(call eco_extract,build/eco900/base/6_final.def,$@)

# one 900 MHz round: $(1) the round, $(2) its start database and parasitics
define eco900_round
build/eco900/$(1)/6_final.gds: $(2) $$(STAMPS)/eco.hash
	@mkdir -p $$(@D)
	ECO_START=$(word 1,$(2)) ECO_SPEF=$(word 2,$(2)) ECO_OUT=$$(@D) CLK_PERIOD_PS=$(eco900_PERIOD_PS) \
	  ECO_SETUP_MARGIN_PS=$(eco900_SETUP_MARGIN_PS) $$(PNR_EXE) -threads $(ECO_THREADS) -exit eco/eco900_$(1).tcl > $$(@D)/round.log 2>&1 \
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
	ECO_START=$$(@D)/6_final.odb ECO_SPEF=$$(@D)/6_final.spef ECO_OUT=$$(@D) CLK_PERIOD_PS=$(eco900_PERIOD_PS) \
	  $$(PNR_EXE) -threads $(ECO_THREADS) -exit eco/round_after.tcl > $$(@D)/after.log 2>&1 \
	  || { tail -20 $$(@D)/after.log; exit 1; }
	grep -v "^\(added\|resized\|swapped\|removed\|moved\) " $$(@D)/round.txt
	$$(call eco_gds,eco900,$$(@D))
endef
eco900_start_round1 := build/eco900/base/6_final.odb build/eco900/base/start.spef
eco900_start_round2 := build/eco900/round1/6_final.odb build/eco900/round1/6_final.spef
eco900_start_round3 := build/eco900/round2/6_final.odb build/eco900/round2/6_final.spef
$(foreach round,$(eco900_ROUNDS),$(eval $(call eco900_round,$(round),$(eco900_start_$(round)))))

# ECO routing trial on a copy of the routed base: resized cells and new buffers, only their nets
# routed and spliced, and sign-off's frozen check against the base
.PHONY: eco-trial signoff-eco-trial
eco-trial: build/eco_trial/trial/6_final.odb

build/eco_trial/base/6_final.odb: $(RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(@D)/

build/eco_trial/trial/6_final.odb: build/eco_trial/base/6_final.odb $(STAMPS)/eco.hash
	@mkdir -p $(@D)
	ECO_START=$< ECO_OUT=$(@D) $(PNR_EXE) -threads $(ECO_THREADS) -exit eco/route_trial.tcl \
	  > $(@D)/trial.log 2>&1 || { tail -20 $(@D)/trial.log; exit 1; }
	DEF_FILE=$(@D)/patched.def TOUCHED_FILE=$(@D)/touched.txt OUT_DEF=$(@D)/routed.def \
	  $(PNR_EXE) -threads $(ECO_THREADS) -exit eco/route_touched.tcl > $(@D)/route.log 2>&1 \
	  || { tail -20 $(@D)/route.log; exit 1; }
	python3 scripts/splice_def.py $(@D)/patched.def $(@D)/routed.def $(@D)/touched.txt $(@D)/6_final.def
	DEF_FILE=$(@D)/6_final.def ECO_OUT=$(@D) $(PNR_EXE) -threads $(ECO_THREADS) -exit eco/round_finish.tcl \
	  > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }
	head -1 $(@D)/trial.txt

signoff-eco-trial: build/eco_trial/trial/6_final.odb
	signoff run -j $(ECO_THREADS) --only frozen --out build/signoff/eco_route_trial signoff/siljan_txs-trial.toml
	python3 scripts/rerouted_nets.py build/signoff/eco_route_trial/report.json build/eco_trial/trial/touched.txt

# the touched-cell count and the splice must fail on their bad inputs
test-eco-checks:
	! python3 scripts/cells_touched.py tests/cases/eco_start.def tests/cases/eco_overtouched.def
	@mkdir -p build/checks
	! python3 scripts/splice_def.py tests/cases/splice_patched.def tests/cases/splice_scratch_unheld.def \
	  tests/cases/splice_touched.txt build/checks/splice_bad.def
	! python3 scripts/rerouted_nets.py tests/cases/rerouted_report.json tests/cases/splice_touched.txt
