#!/bin/bash
# Builds and runs the register path testbench, once with the RTL synchronizers and
# once with a stand-in whose first stage may resolve late. Usage: tests/unit/run_regs.sh [BUILD_DIR]
# RTL_DIR=dir takes the design files from another folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/regs/unit}
mkdir -p "$build"
cd "$root"

command -v verilator >/dev/null || { echo "run_regs: verilator not found" >&2; exit 1; }

source=${RTL_DIR:-rtl}
rtl="$source/cse_reset_sync.sv $source/cse_ahb.sv $source/cse_sync.sv $source/cse_regs.sv"
for file in $rtl "$source/cse_sync_cell.sv"; do
  [ -f "$file" ] || { echo "run_regs: $file not found" >&2; exit 1; }
done
status=0

build_bench() {
  local name=$1
  local cell=$2
  if ! verilator --binary --timing -j 4 -Wno-fatal --x-assign unique --x-initial unique \
      --top-module cse_regs_path_tb -Mdir "$build/obj_$name" -o tb \
      tests/unit/cse_regs_path_tb.sv "$cell" $rtl > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name (build, see $build/$name.build.log)"
    exit 1
  fi
}

run_bench() {
  local name=$1
  local seed=$2
  local log=$build/$name.$seed.log
  local options=
  if [ "$name" = late ]; then
    options=+late_sync
  fi
  "$build/obj_$name/tb" +verilator+rand+reset+2 +verilator+seed+"$seed" $options > "$log" 2>&1 || true
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ]; then
    echo "PASS $name seed $seed: $(grep -E '^(FIGURE|resets)' "$log" | tr '\n' ' ')"
  else
    echo "FAIL $name seed $seed, see $log"
    grep -m 5 "FAIL" "$log" || true
    status=1
  fi
}

build_bench plain "$source/cse_sync_cell.sv"
build_bench late tests/unit/cse_sync_cell_jitter.sv
for seed in 1 2 3; do
  run_bench plain "$seed"
done
for seed in 1 2 3 4 5 6 7 8; do
  run_bench late "$seed"
done

exit $status
