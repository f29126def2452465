#!/bin/bash
# Builds the top-level testbench in Verilator and runs the runs that design.json lists.
# Usage: scripts/bench.sh [--rtl DIR] [--build DIR] [PLUSARGS...]   (no plusargs: every run of design.json)
#        scripts/bench.sh [--rtl DIR] [--build DIR] --files          (only the model copies and files.f)
# --rtl takes the design's rtl/ files from a copy in DIR, and --build replaces build/tb.
# --num-ports N builds the design with NUM_PORTS = N in build/tb_N, --jobs N caps the build and
# --opt N sets the C++ optimization level.
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
build=build/tb
num_ports=
jobs=4
opt=1
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=${2%/}; shift 2 ;;
    --build) build=${2%/}; shift 2 ;;
    --num-ports) num_ports=$2; [ "$build" = build/tb ] && build=build/tb_$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --opt) opt=$2; shift 2 ;;
    *) break ;;
  esac
done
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

read -r -a design_files < <(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + f[3:] if f.startswith("rtl/") else f for f in json.load(open("design.json"))["files"]))' "$rtl")
# The bench's top has no parameter for a -G to set, so another size goes into a copy of the
# design's top with its default changed.
if [ -n "$num_ports" ]; then
  mkdir -p $build/top
  sed "s/^\(  parameter int NUM_PORTS = \)[0-9]*\$/\1$num_ports/" $rtl/siljan_txs.sv > $build/top/siljan_txs.sv
  grep -qx "  parameter int NUM_PORTS = $num_ports" $build/top/siljan_txs.sv
  design_files=("${design_files[@]/#$rtl\/siljan_txs.sv/$build/top/siljan_txs.sv}")
fi
read -r -a bench_files < <(python3 -c 'import json; b = json.load(open("design.json"))["bench"]; print(" ".join(b["files"]) if b else "model/txs_model.sv tb/tb_siljan_txs.sv")')

printf '%s\n' $build/kit/fakeram_256x64.v $build/kit/fakeram7_256x32.v $build/kit/fakeram_256x128.v \
  $build/kit/icg.v "${design_files[@]}" "${bench_files[@]}" > $build/files.f
[ "${1:-}" = "--files" ] && exit 0

# Split output and -O1 keep the C++ build to minutes instead of a quarter of an hour. At 640
# ports one large file still takes 20 minutes at -O1 and about one at -O0, where the runs take
# ten times as long.
verilator --binary --timing -j $jobs --build-jobs $jobs -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O$opt OPT_GLOBAL=-O$opt" \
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
