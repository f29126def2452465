# Testbench runs in the simulator, in four states, with the design from a random start state
# make -f tools/sim.mk bench-random [RUN="+test=core_reset +seed=8"] [START=random:7]

include tools/tools.mk

RUN ?= +test=random_start +seed=10
START ?= random:7
CLK_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: bench-random bench-four-state

build/tb/files.f: design.json scripts/bench.sh
	scripts/bench.sh --files

bench-random: build/tb/files.f
	$(SIM_EXE) sim -f build/tb/files.f --top tb_siljan_txs --seed 1 --threads 1 \
	  --two-state=$(START) --two-state-module siljan_txs $(RUN) +period_ns=$(CLK_PERIOD_NS) \
	  | tee build/tb/random_start.log
	tail -1 build/tb/random_start.log | grep -qx 'BENCH PASS'

bench-four-state: build/tb/files.f
	$(SIM_EXE) sim -f build/tb/files.f --top tb_siljan_txs --seed 1 --threads 1 \
	  $(RUN) +period_ns=$(CLK_PERIOD_NS) | tee build/tb/four_state.log
	tail -1 build/tb/four_state.log | grep -qx 'BENCH PASS'

# Reset check: the RTL and a netlist from an unknown start, each reset alone, then both together
# make -f tools/sim.mk reset-check [NETLIST=...] [RESET_DIR=...]
# make -f tools/sim.mk test-reset-check   (must see the RTL with one reset removed fail)

export FLOW_HOME ?= /opt/orfs/flow
NETLIST ?= build/flow/results/asap7/siljan_txs/base/6_final.v
RESET_DIR ?= build/reset_check
RESET_STARTS := alone together
RESET_SIM = $(SIM_EXE) sim --top reset_check_tb --seed 1 --threads 1 +period_ns=$(CLK_PERIOD_NS)
SRAM_COPIES = $(foreach m,fakeram_256x64 fakeram7_256x32 fakeram_256x128,$(RESET_DIR)/kit/$(m).v)

.PHONY: reset-check test-reset-check

$(RESET_DIR)/files.f: design.json scripts/bench.sh
	scripts/bench.sh --build $(RESET_DIR) --files

$(RESET_DIR)/cells.v: scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $@

$(RESET_DIR)/rtl.f: $(RESET_DIR)/files.f
	{ grep -v '^tb/\|^model/' $<; echo tb/reset_check_tb.sv; } > $@

$(RESET_DIR)/netlist.f: $(RESET_DIR)/files.f $(RESET_DIR)/cells.v $(NETLIST)
	printf '%s\n' $(RESET_DIR)/cells.v $(SRAM_COPIES) $(NETLIST) tb/reset_check_tb.sv > $@

reset-check: $(RESET_DIR)/rtl.f $(RESET_DIR)/netlist.f tb/reset_check_tb.sv
	status=0; \
	for design in rtl netlist; do \
	  for start in $(RESET_STARTS); do \
	    log=$(RESET_DIR)/$$design.$$start.log; \
	    $(RESET_SIM) -nospecify -f $(RESET_DIR)/$$design.f +$$start > $$log 2>&1; result=$$?; \
	    grep -qx 'RESET CHECK PASS' $$log && [ $$result -eq 0 ] && verdict=PASS || { verdict=FAIL; status=1; }; \
	    echo "reset check, $$design, $$start: $$verdict"; \
	    grep -h "^ERROR\|outputs checked" $$log | head -8; \
	  done; \
	done; \
	exit $$status

# The RTL with the reset of the grant buffers' fill count removed must fail.
REMOVED := $(RESET_DIR)/reset_removed

test-reset-check: tb/reset_check_tb.sv tests/cases/reset_removed.patch
	rm -rf $(REMOVED)
	mkdir -p $(REMOVED)
	cp -r rtl $(REMOVED)/rtl
	patch -s -p1 -d $(REMOVED) < tests/cases/reset_removed.patch
	scripts/bench.sh --rtl $(REMOVED)/rtl --build $(REMOVED) --files
	{ grep -v '^tb/\|^model/' $(REMOVED)/files.f; echo tb/reset_check_tb.sv; } > $(REMOVED)/rtl.f
	! $(RESET_SIM) -f $(REMOVED)/rtl.f +alone > $(REMOVED)/sim.log 2>&1
	grep -h "RESET CHECK FAIL" $(REMOVED)/sim.log
	grep -h "outputs checked" $(REMOVED)/sim.log | grep -v "unknown in 0$$"
