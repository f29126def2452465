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
