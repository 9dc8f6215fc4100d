#!/usr/bin/env bash
# usage: tests/run_bench.sh [run ...]; RTL="files" replaces the design files of design.json, BUILD=dir the build folder
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD:-build/tb}
seed=${SEED:-1}

command -v verilator >/dev/null || { echo "run_bench: verilator not found" >&2; exit 1; }
command -v python3 >/dev/null || { echo "run_bench: python3 not found" >&2; exit 1; }
[ -f design.json ] || { echo "run_bench: design.json not found" >&2; exit 1; }

# sources from design.json
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
if [ -n "${RTL:-}" ]; then
  read -r -a rtl <<< "$RTL"
fi
for file in "${rtl[@]}" "${bench[@]}"; do
  [ -f "$file" ] || { echo "run_bench: $file not found" >&2; exit 1; }
done

# runs
if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=()
  for case_file in tests/cases/*.case; do
    runs+=("$(basename "$case_file" .case)")
  done
fi
[ ${#runs[@]} -gt 0 ] || { echo "run_bench: no runs" >&2; exit 1; }
for run in "${runs[@]}"; do
  [ -f "tests/vectors/$run.hex" ] || { echo "run_bench: tests/vectors/$run.hex not found, run tests/gen_vectors.py" >&2; exit 1; }
done

# the committed vectors must be those that the cases and the model give
python3 tests/gen_vectors.py --out "$build/vectors" > /dev/null
for run in "${runs[@]}"; do
  cmp -s "tests/vectors/$run.hex" "$build/vectors/$run.hex" || {
    echo "run_bench: tests/vectors/$run.hex is out of date, run tests/gen_vectors.py" >&2
    exit 1
  }
done

# build; uninitialised state starts random, as in the gate-level runs
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
  --x-assign unique --x-initial unique \
  --top-module nilgai_cse_tb -Mdir "$build/obj" -o nilgai_cse_tb \
  "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1 || {
  grep -m 20 "%Error" "$build/build.log" >&2
  echo "run_bench: build failed, see $build/build.log" >&2
  exit 1
}

# run
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  start=$(date +%s.%N)
  log="$build/$run.log"
  "$build/obj/nilgai_cse_tb" "+test=$run" "+seed=$seed" "+verilator+rand+reset+2" "+verilator+seed+$seed" \
    "+period_ns=0.941" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  if [ "$verdict" != "BENCH PASS" ]; then
    failed=$((failed + 1))
    verdict=${verdict:-"no verdict, see $log"}
  fi
  printf "%-14s %6.2f s  %s\n" "$run" "$seconds" "$verdict"
  grep "^FIGURE" "$log" | sed 's/^/               /' || true
done
printf "total          %6.2f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
[ "$failed" -eq 0 ] || { echo "run_bench: $failed runs failed" >&2; exit 1; }
