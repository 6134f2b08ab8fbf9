#!/bin/bash
# Builds the bench against a copy of the RTL whose LANES default is changed, and runs one test.
# The bench itself must not override parameters, so lane counts other than the built one run here.
# usage: scripts/bench_lanes.sh LANES TEST [SEED]
set -eo pipefail

lanes=${1:?lane count, 3 to 5}
test=${2:?test name, for example fairness}
seed=${3:-10}
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_LANES_DIR:-$root/build/bench_lanes}/lanes$lanes
cells=${FLOW_HOME:?FLOW_HOME must name the flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# RTL copy with the new default
rm -rf "$build"
mkdir -p "$build/rtl"
cp "$root"/rtl/*.sv "$build/rtl/"
sed -i -E "s/(parameter int LANES = )[0-9]+/\1$lanes/" "$build/rtl/art_top.sv"
if ! grep -q "parameter int LANES = $lanes\$" "$build/rtl/art_top.sv"; then
  echo "bench_lanes: no LANES default found in art_top.sv" >&2
  exit 1
fi

# bench build, with the kit's clock gate model
cd "$root"
files=$(python3 -c '
import json, sys
design = json.load(open("design.json"))
rtl = [sys.argv[1] + "/" + name for name in design["files"]]
print(" ".join(rtl + design["bench"]["files"]))' "$build")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module art_tb -o bench -j 4 \
  --Mdir "$build/obj" -Itb -I"$build/rtl" "$cells" $files > "$build/build.log" 2>&1

# run from the project root, like the sign-off bench
"$build/obj/bench" +test="$test" +seed="$seed" +period_ns=1.111 2>&1 | tee "$build/run.log"
if grep -q "^BENCH FAIL" "$build/run.log" || ! grep -q "^BENCH PASS$" "$build/run.log"; then
  exit 1
fi
