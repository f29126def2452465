#!/bin/bash
# Builds the top-level testbench in Verilator and runs the runs that design.json lists.
# Usage: scripts/bench.sh [PLUSARGS...]   (no arguments: every run of design.json)
#        scripts/bench.sh --files          (only the model copies and build/tb/files.f)
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/tb
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p $build/kit

# Run-time copies of the kit's models. The fakeram models OR each write into the
# old word, so we turn that into a plain write.
for macro in fakeram_256x64 fakeram7_256x32 fakeram_256x128; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $kit/$macro.v > $build/kit/$macro.v
  grep -q 'mem\[addr_in\] <= wd_in;' $build/kit/$macro.v
done
python3 - "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" $build/kit/icg.v <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
latch = re.search(r"`ifdef _udp_def_altos_latch_.*?`endif\n", text, re.S).group(0)
cell = re.search(r"module ICGx1_ASAP7_75t_R .*?endmodule\n", text, re.S).group(0)
open(sys.argv[2], "w").write("`timescale 1ns/1ps\n" + latch + cell)
EOF

read -r -a design_files < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
read -r -a bench_files < <(python3 -c 'import json; b = json.load(open("design.json"))["bench"]; print(" ".join(b["files"]) if b else "model/txs_model.sv tb/tb_siljan_txs.sv")')

printf '%s\n' $build/kit/fakeram_256x64.v $build/kit/fakeram7_256x32.v $build/kit/fakeram_256x128.v \
  $build/kit/icg.v "${design_files[@]}" "${bench_files[@]}" > $build/files.f
[ "${1:-}" = "--files" ] && exit 0

# Split output and -O1 keep the C++ build to minutes instead of a quarter of an hour.
verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module tb_siljan_txs -Mdir $build/obj -f $build/files.f > $build/build.log 2>&1 || { tail -40 $build/build.log; exit 1; }

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ $# -gt 0 ]; then
  runs=("$*")
else
  mapfile -t runs < <(python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]')
fi

status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  $build/obj/Vtb_siljan_txs $run +period_ns=$period > "$build/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's own report follows the bench's last line.
  verdict=$(grep -v '^- ' "$build/$name.log" | tail -1)
  printf '%-40s %-12s %6.2f s\n' "$name" "$verdict" "$seconds"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
