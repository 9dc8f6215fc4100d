#!/bin/bash
# Usage: tests/unit/run_crypto.sh [BUILD_DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/crypto/unit}
mkdir -p "$build"
cd "$root"

python3 tests/unit/crypto_vectors.py "$build"

status=0
run() {
  local name=$1
  shift
  local log=$build/$name.log
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal --Mdir "$build/obj_$name" -o tb "$@" > "$build/$name.build.log" 2>&1; then
    echo "$name: FAIL (build, see $build/$name.build.log)"
    status=1
    return
  fi
  "$build/obj_$name/tb" +dir="$build" > "$log" 2>&1 || true
  grep -E "^(PASS|FAIL)|passed" "$log" || true
  if ! grep -q "^PASS" "$log" || grep -q "^FAIL" "$log"; then
    status=1
  fi
}

run aes_round --top-module cse_aes_round_tb tests/unit/cse_aes_round_tb.sv rtl/cse_aes_round.sv
run gf64_mul --top-module cse_gf64_mul_tb tests/unit/cse_gf64_mul_tb.sv rtl/cse_gf64_mul.sv
run mac --top-module cse_mac_tb tests/unit/cse_mac_tb.sv rtl/cse_mac.sv rtl/cse_gf64_mul.sv
for units in 1 2 3; do
  run "keystream_$units" -GUNITS="$units" --top-module cse_keystream_tb rtl/cse_pkg.sv tests/unit/cse_keystream_tb.sv \
    rtl/cse_keystream.sv rtl/cse_aes_sched.sv rtl/cse_aes_round.sv
done

exit $status
