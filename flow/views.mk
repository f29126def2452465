# Hand-off views of a routed revision: make views REVISION=revb (or revb-eco850, revb-eco900)
#
# Each revision's views come from its own routed database (FINAL_DIR of the Makefile) at its
# own period, and land in build/views/REVISION. Parasitics are extracted from the DEF as
# sign-off extracts them.

VIEW_THREADS ?= 2

ifeq ($(REVISION),base)
VIEW_PERIOD_PS := 1219.5
else ifneq ($($(REVISION)_PERIOD_PS),)
VIEW_PERIOD_PS := $($(REVISION)_PERIOD_PS)
else
$(error REVISION is $(REVISION); the revisions are base $(ECO_REVISIONS))
endif

VIEW_SOURCE := $(FINAL_DIR)
VIEWS := build/views/$(REVISION)
VIEW_WORK := $(VIEWS)/work
VIEW_CORNERS := SS FF
VIEW_MODES := func shift
VIEW_FILES := $(addprefix $(VIEWS)/siljan_txs,.gds .lef .v $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef) \
  $(VIEW_MODES:%=_%.sdc))
VIEW_ENV = VIEW_DB=$(VIEW_SOURCE)/6_final.odb WORK_DIR=$(VIEW_WORK) VIEW_THREADS=$(VIEW_THREADS) \
  CLK_PERIOD_PS=$(VIEW_PERIOD_PS)

.PHONY: views check-views test-view-check
views: check-views

$(VIEWS)/siljan_txs.gds: $(VIEW_SOURCE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/siljan_txs.v: $(VIEW_SOURCE)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/siljan_txs.lef: $(VIEW_SOURCE)/6_final.odb flow/view_abstract.tcl
	@mkdir -p $(VIEW_WORK)
	$(VIEW_ENV) LEF_FILE=$@ $(PNR_EXE) -exit flow/view_abstract.tcl > $(VIEW_WORK)/lef.log 2>&1 \
	  || { tail -5 $(VIEW_WORK)/lef.log; exit 1; }

# one extraction for both corners, since the kit has one set of rules
$(VIEWS)/siljan_txs_SS.spef: $(VIEW_SOURCE)/6_final.def flow/view_parasitics.tcl scripts/read_layout.tcl
	@mkdir -p $(VIEW_WORK)
	DEF_FILE=$< SPEF_FILE=$@ openroad -threads $(VIEW_THREADS) -exit flow/view_parasitics.tcl \
	  > $(VIEW_WORK)/spef.log 2>&1 \
	  || { tail -5 $(VIEW_WORK)/spef.log; exit 1; }

$(VIEWS)/siljan_txs_FF.spef: $(VIEWS)/siljan_txs_SS.spef
	cp $< $@

# one session for each corner
$(VIEWS)/siljan_txs_%.lib: $(VIEWS)/siljan_txs_%.spef $(VIEW_SOURCE)/6_final.odb constraints/func.sdc \
  flow/view_timing.tcl flow/view_design.tcl
	$(VIEW_ENV) VIEW_CORNER=$* MODE_SDC=constraints/func.sdc SPEF_FILE=$< LIBERTY_FILE=$@ \
	  $(PNR_EXE) -exit flow/view_timing.tcl > $(VIEW_WORK)/lib_$*.log 2>&1 \
	  || { tail -5 $(VIEW_WORK)/lib_$*.log; exit 1; }
	grep -h "worst slack" $(VIEW_WORK)/lib_$*.log | sed "s/^/$* /"

$(VIEWS)/siljan_txs_%.sdc: constraints/%.sdc $(VIEW_SOURCE)/6_final.odb flow/view_constraints.tcl flow/view_design.tcl
	@mkdir -p $(VIEW_WORK)
	$(VIEW_ENV) VIEW_CORNER=SS MODE_SDC=$< OUT_SDC=$@ \
	  $(PNR_EXE) -exit flow/view_constraints.tcl > $(VIEW_WORK)/sdc_$*.log 2>&1 \
	  || { tail -5 $(VIEW_WORK)/sdc_$*.log; exit 1; }

# each view against the routed layout and the others
check-views: $(VIEW_FILES)
	python3 scripts/check_views.py --def $(VIEW_SOURCE)/6_final.def --lef $(VIEWS)/siljan_txs.lef \
	  --liberty $(VIEWS)/siljan_txs_SS.lib $(VIEWS)/siljan_txs_FF.lib --netlist $(VIEWS)/siljan_txs.v \
	  --spef $(VIEW_CORNERS:%=$(VIEWS)/siljan_txs_%.spef) --gds $(VIEWS)/siljan_txs.gds \
	  --sdc $(VIEW_MODES:%=$(VIEWS)/siljan_txs_%.sdc) --period $(VIEW_PERIOD_PS)

# The check must fail on an abstract with a grant pin on the west edge and a missing pin,
# and on a fast model that repeats the slow clock-to-output. It must fail for those faults,
# not for a crash, so the test looks for their lines.
test-view-check:
	output=$$(python3 scripts/check_views.py --def tests/cases/views_bad.def --lef tests/cases/views_bad.lef \
	  --liberty tests/cases/views_bad_SS.lib tests/cases/views_bad_FF.lib 2>&1); status=$$?; echo "$$output"; \
	[ $$status -ne 0 ] && grep -q "lacks pin enq_valid" <<< "$$output" && grep -q "not the right" <<< "$$output" \
	  && grep -q "at the slow corner" <<< "$$output"
