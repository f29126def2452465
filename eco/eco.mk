# 850 MHz revision: timing ECO rounds on a copy of the routed base, their checks and sign-off

ECO_BUILD := build/eco850
ECO_PERIOD_PS := 1176.5
ECO_THREADS := 4
ECO_ROUNDS := round1
ECO_LAST := $(lastword $(ECO_ROUNDS))
ECO_CONFIG := signoff/siljan_txs-eco850.toml

# The flow's GDS merge, run on a round's own folder: its layer file then finds the LEFs beside
# that folder's DEF, and the SLVT views join those of the base.
ECO_FLOW = $(FLOW) WORK_HOME=$(CURDIR)/$(ECO_BUILD)/flow NUM_CORES=$(ECO_THREADS) ASAP7_USE_VT="LVT RVT SLVT"

.PHONY: eco eco-cells eco-equiv signoff-eco850 test-eco-checks

eco: $(ECO_BUILD)/final/6_final.gds

# copy of the routed base, which each round starts from or follows
$(ECO_BUILD)/base/6_final.odb: $(RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(foreach kind,odb def v spef sdc gds,$(RESULTS)/6_final.$(kind)) $(@D)/

# one round: repair on extracted parasitics, legalize, reroute, fill, then the merged GDS
$(ECO_BUILD)/round1/6_final.gds: $(ECO_BUILD)/base/6_final.odb eco/round1.tcl constraints/func.sdc
	@mkdir -p $(@D)
	ECO_START=$< ECO_OUT=$(@D) CLK_PERIOD_PS=$(ECO_PERIOD_PS) \
	  $(PNR_EXE) -threads $(ECO_THREADS) -exit eco/round1.tcl > $(@D)/round.log 2>&1 || { tail -20 $(@D)/round.log; exit 1; }
	grep -v "^\(added\|resized\|swapped\|removed\|moved\) " $(@D)/round.txt
	$(ECO_FLOW) RESULTS_DIR=$(CURDIR)/$(@D) LOG_DIR=$(CURDIR)/$(@D) FLOW_VARIANT=round1 do-gds > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

$(ECO_BUILD)/final/6_final.gds: $(ECO_BUILD)/$(ECO_LAST)/6_final.gds
	@mkdir -p $(@D)
	cp $(foreach kind,odb def v spef,$(<D)/6_final.$(kind)) $(@D)/
	cp $< $@

# at most 3% of the base's standard cells touched over all rounds
eco-cells: $(ECO_BUILD)/final/6_final.gds
	python3 scripts/cells_touched.py $(ECO_BUILD)/base/6_final.def $(ECO_BUILD)/final/6_final.def

# each round's netlist proved equal to the frozen base's
eco-equiv: $(ECO_BUILD)/final/6_final.gds
	for round in $(ECO_ROUNDS); do \
	  $(MAKE) --no-print-directory equiv-netlists NUM_CORES=$(ECO_THREADS) EQUIV_GOLDEN=$(ECO_BUILD)/base/6_final.v \
	    EQUIV_CANDIDATE=$(ECO_BUILD)/$$round/6_final.v EQUIV_PAIR_DIR=$(ECO_BUILD)/$$round/equiv || exit 1; \
	done

# The revision's bench runs at its own period, so its design description is a patched copy.
$(ECO_BUILD)/design.json: design.json eco/design_850.patch
	@mkdir -p $(@D)
	cp design.json $@
	patch -s -p1 -d $(@D) < eco/design_850.patch

signoff-eco850: $(ECO_BUILD)/final/6_final.gds $(ECO_BUILD)/design.json
	signoff run -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/siljan_txs-eco850 $(ECO_CONFIG); \
	  status=$$?; $(MAKE) --no-print-directory eco-cells || status=1; \
	  $(MAKE) --no-print-directory eco-equiv || status=1; exit $$status

# the touched-cell count must fail on its bad input
test-eco-checks:
	! python3 scripts/cells_touched.py tests/cases/eco_start.def tests/cases/eco_overtouched.def
