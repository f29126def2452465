# Equivalence of a layout's netlist with the RTL: eqcheck against gatesyn's reference
#
# The reference leaves out scan_out, which the RTL ties low, and the netlist loses those ports
# by flow/equiv_netlist.tcl. scan_en is held low, and the synthesis stages guide the search.
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one folder below.

EQUIV_DB ?= $(RESULTS)/3_6_place_repair_timing.odb
EQUIV_DIR := $(BUILD)/equiv
EQUIV_RTL ?= $(RTL_FILES)
EQUIV_STAGES ?= $(BUILD)/synth/stages
EQUIV_LIBS = $(wildcard $(LIB_NLDM)/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*) \
  $(foreach m,fakeram_256x64 fakeram7_256x32 fakeram_256x128,$(LIB_NLDM)/$(m).lib)
LIB_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# job keys that both checks share
EQUIV_JOB_SHARED = echo "verilog_design1_top: 'siljan_txs'"; \
  echo "verilog_design2_top: 'siljan_txs'"; \
  echo "liberty_files: [$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')]"; \
  echo "clock: ['clk', 'pclk']"; \
  echo "constants: {scan_en: 0}"; \
  echo "budget_wall_s: 900"; \
  echo "threads: $(NUM_CORES)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"
EQUIV_RUN = cd $$(realpath $(1)) && { $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
  status=$$?; grep -h "Verdict" run.log; exit $$status; }

.PHONY: equiv
equiv: $(EQUIV_DB)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_EXE) ref --top siljan_txs $(foreach m,fakeram_256x64 fakeram7_256x32 fakeram_256x128,--lib $(LIB_NLDM)/$(m).lib) \
	  --lib $(LIB_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -5 $(EQUIV_DIR)/ref.log; exit 1; }
	EQUIV_DB=$(EQUIV_DB) EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v $(PNR_EXE) -exit flow/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -5 $(EQUIV_DIR)/netlist.log; exit 1; }
	cp -al $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  $(EQUIV_JOB_SHARED); } > $(EQUIV_DIR)/job.yaml
	$(call EQUIV_RUN,$(EQUIV_DIR))

# Equivalence of two layout netlists, register by register: an ECO round's netlist against the
# frozen base's. Both keep their scan ports.
EQUIV_GOLDEN ?= $(RESULTS)/6_final.v
EQUIV_CANDIDATE ?=
EQUIV_PAIR_DIR ?= $(BUILD)/equiv_netlists
EQUIV_PAIR_INPUTS = rm -rf $(EQUIV_PAIR_DIR) && mkdir -p $(EQUIV_PAIR_DIR)/in && \
  cp $(EQUIV_GOLDEN) $(EQUIV_PAIR_DIR)/in/golden.v && cp $(EQUIV_CANDIDATE) $(EQUIV_PAIR_DIR)/in/candidate.v
EQUIV_PAIR_JOB = echo "input_paths: ['in/golden.v', 'in/candidate.v']"; echo "registers: paired"; \
  echo "mode: strict"; $(EQUIV_JOB_SHARED)

.PHONY: equiv-netlists
equiv-netlists: $(EQUIV_GOLDEN) $(EQUIV_CANDIDATE)
	$(if $(EQUIV_CANDIDATE),,$(error EQUIV_CANDIDATE names the netlist to prove))
	$(EQUIV_PAIR_INPUTS)
	{ $(EQUIV_PAIR_JOB); } > $(EQUIV_PAIR_DIR)/job.yaml
	$(call EQUIV_RUN,$(EQUIV_PAIR_DIR))

# Points where two netlists differ, register by register, from one sweep that decides every
# point; POINTS lists those that a change names, and the two lists must be equal. eqcheck ends
# with exit 2 when points differ, so its report decides.
POINTS ?=

.PHONY: equiv-points
equiv-points: $(EQUIV_GOLDEN) $(EQUIV_CANDIDATE)
	$(if $(and $(EQUIV_CANDIDATE),$(POINTS)),,$(error EQUIV_CANDIDATE and POINTS name the netlist and the list))
	$(EQUIV_PAIR_INPUTS)
	{ $(EQUIV_PAIR_JOB); echo "search: points"; echo "max_reported_differences: 256"; } \
	  > $(EQUIV_PAIR_DIR)/job.yaml
	cd $$(realpath $(EQUIV_PAIR_DIR)) && { $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
	  echo "exit $$?" >> run.log; grep -h "Verdict" run.log; }
	python3 tools/equiv_points.py $(EQUIV_PAIR_DIR)/report.json $(POINTS)
