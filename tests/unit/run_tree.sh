#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."
out=build/tree/unit
mkdir -p "$out"

run_bench() {
  top=$1
  shift
  verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -Mdir "$out/$top" --top-module "$top" "$@" > "$out/$top.build.log" 2>&1
  for seed in 1 2 3; do
    "$out/$top/V$top" +verilator+rand+reset+2 +verilator+seed+$seed > "$out/$top.$seed.log" 2>&1 || true
    if ! grep -q '^BENCH PASS$' "$out/$top.$seed.log" || grep -q -e 'BENCH FAIL' -e '%Error' "$out/$top.$seed.log"; then
      echo "$top seed $seed: FAIL (see $out/$top.$seed.log)"
      exit 1
    fi
    echo "$top seed $seed: pass"
  done
}

run_bench cse_node_cache_tb rtl/cse_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv \
  rtl/cse_sram_node.sv rtl/cse_sram_tag.sv rtl/cse_fb_port.sv rtl/cse_node_cache.sv tests/unit/cse_node_cache_tb.sv
run_bench cse_mac_buffer_tb rtl/cse_pkg.sv tb/models/fakeram_256x64.sv rtl/cse_sram_mac.sv rtl/cse_fb_port.sv \
  rtl/cse_mac_buffer.sv tests/unit/cse_mac_buffer_tb.sv
