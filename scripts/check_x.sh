#!/usr/bin/env bash
# usage: scripts/check_x.sh
# RTL_OVERRIDE="file ..." compiles each file in place of the design file of the same name, for example a copy
# with the reset of a valid flop removed, on which the check must fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${CHECK_BUILD:-build/xcheck}

for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || { echo "check_x: $tool not found" >&2; exit 1; }
done
[ -f design.json ] || { echo "check_x: design.json not found" >&2; exit 1; }

# sources from design.json
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#rtl[@]} -gt 0 ] || { echo "check_x: no design files in design.json" >&2; exit 1; }
for override in ${RTL_OVERRIDE:-}; do
  [ -f "$override" ] || { echo "check_x: $override not found" >&2; exit 1; }
  found=0
  for i in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$i]}")" = "$(basename "$override")" ]; then
      rtl[$i]=$override
      found=1
    fi
  done
  [ $found -eq 1 ] || { echo "check_x: $override replaces no design file" >&2; exit 1; }
done
models=(tb/models/*.sv)
bench=tests/xcheck_tb.sv
for file in "${rtl[@]}" "${models[@]}" "$bench"; do
  [ -f "$file" ] || { echo "check_x: $file not found" >&2; exit 1; }
done

# build
mkdir -p "$build"
iverilog -g2012 -s xcheck_tb -o "$build/xcheck.vvp" "${rtl[@]}" "${models[@]}" "$bench" > "$build/build.log" 2>&1 || {
  grep -v "sorry: constant selects" "$build/build.log" | head -20 >&2
  echo "check_x: compile failed, see $build/build.log" >&2
  exit 1
}

# run
status=0
vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1 || status=$?
grep "^XCHECK" "$build/run.log" || true
if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS" "$build/run.log"; then
  echo "check_x: failed, see $build/run.log" >&2
  exit 1
fi
