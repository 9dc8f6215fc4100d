#!/usr/bin/env bash
# usage: tests/run_rate.sh [units ...] (default 1 2 3); each size also runs evict
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

command -v python3 >/dev/null || { echo "run_rate: python3 not found" >&2; exit 1; }
[ -f rtl/cse_pkg.sv ] || { echo "run_rate: rtl/cse_pkg.sv not found" >&2; exit 1; }
if [ $# -gt 0 ]; then
  units=("$@")
else
  units=(1 2 3)
fi
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# cycles per line allowed at each number of round units
declare -A bound=([1]=90 [2]=48 [3]=32)

status=0
for n in "${units[@]}"; do
  [ -n "${bound[$n]:-}" ] || { echo "run_rate: no bound for $n round units (1 to 3)" >&2; exit 1; }
  build=build/rate/units$n
  mkdir -p "$build"

  # the design files with a copy of the package at this size
  sed -E "s/(parameter int N_ROUND_UNITS = )[0-9]+;/\1$n;/" rtl/cse_pkg.sv > "$build/cse_pkg.sv"
  grep -q "parameter int N_ROUND_UNITS = $n;" "$build/cse_pkg.sv" || {
    echo "run_rate: N_ROUND_UNITS not found in rtl/cse_pkg.sv" >&2
    exit 1
  }
  files=()
  for file in "${rtl[@]}"; do
    if [ "$file" = rtl/cse_pkg.sv ]; then
      files+=("$build/cse_pkg.sv")
    else
      files+=("$file")
    fi
  done

  # evict goes with it, because the hang that its last section checks depends on the number of restore slots
  if ! BUILD=$build RTL="${files[*]}" tests/run_bench.sh rate evict > "$build/bench.txt" 2>&1; then
    echo "FAIL $n round units: rate or evict run failed, see $build/bench.txt, $build/rate.log and $build/evict.log"
    grep -m 3 "BENCH FAIL\|run_bench" "$build/bench.txt" || true
    status=1
    continue
  fi

  # the save stream is phase 1 and the restore stream phase 2 of the rate run
  save=$(sed -n 's/^phase 1: \([0-9]*\) lines saved in \([0-9]*\) cycles$/\2 \1/p' "$build/rate.log")
  restore=$(sed -n 's/^phase 2: \([0-9]*\) lines restored in \([0-9]*\) cycles$/\2 \1/p' "$build/rate.log")
  if [ -z "$save" ] || [ -z "$restore" ]; then
    echo "FAIL $n round units: no save or restore stream figure in $build/rate.log"
    status=1
    continue
  fi
  result=$(echo "$save $restore ${bound[$n]}" | awk '{
    s = $1 / $2; r = $3 / $4
    verdict = (s <= $5 && r <= $5) ? "PASS" : "FAIL"
    printf "%s %d round units: save %.1f, restore %.1f cycles per line (at most %d), evict passed", verdict, '"$n"', s, r, $5 }')
  echo "$result"
  case $result in
    PASS*) ;;
    *) status=1 ;;
  esac
done
exit $status
