#!/usr/bin/env bash
# usage: scripts/check_x_netlist.sh
# NETLIST names a netlist to simulate; without it the flow's synthesis runs first (make xcheck-synth).
# RTL_OVERRIDE="file ..." synthesizes each file in place of the design file of the same name, by default in variant
# xcheck_case, for example a copy with the reset of a control flop removed, on which the check must fail.
# CLOCK_OFFSETS="ns ..." runs the bench once for each delay of the first clk edge, on copies of the bench.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
build=${CHECK_BUILD:-build/xcheck_netlist}
netlist=${NETLIST:-}
limit=${XCHECK_SECONDS:-1800}

fail() {
  echo "check_x_netlist: $*" >&2
  exit 1
}

for tool in iverilog vvp yosys python3 make timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in design.json rtl/cse_pkg.sv tests/xcheck_tb.sv tb/models/*.sv; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$build"
rm -f "$build"/run*.log

# netlist from the flow's synthesis
if [ -n "$netlist" ]; then
  [ -z "${RTL_OVERRIDE:-}" ] || fail "RTL_OVERRIDE needs a synthesis, not NETLIST"
  [ -f "$netlist" ] || fail "no netlist $netlist"
else
  variant=${XCHECK_VARIANT:-xcheck}
  overrides=()
  if [ -n "${RTL_OVERRIDE:-}" ]; then
    variant=${XCHECK_VARIANT:-xcheck_case}
    mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    for override in $RTL_OVERRIDE; do
      [ -f "$override" ] || fail "$override not found"
      found=0
      for i in "${!rtl[@]}"; do
        if [ "$(basename "${rtl[$i]}")" = "$(basename "$override")" ]; then
          rtl[$i]=$override
          found=1
        fi
      done
      [ $found -eq 1 ] || fail "$override replaces no design file"
    done
    sources=()
    for file in "${rtl[@]}"; do
      sources+=("$(realpath "$file")")
    done
    overrides=(VERILOG_FILES="${sources[*]}")
  fi
  start=$(date +%s)
  env "${overrides[@]}" make --no-print-directory xcheck-synth XCHECK_VARIANT=$variant \
    > "$build/synth.log" 2>&1 || { tail -5 "$build/synth.log" >&2; fail "synthesis failed, see $build/synth.log"; }
  netlist=build/flow/results/asap7/nilgai_cse/$variant/1_2_yosys.v
  [ -f "$netlist" ] || fail "synthesis wrote no $netlist"
  echo "check_x_netlist: synthesis $(($(date +%s) - start)) s"
fi
echo "check_x_netlist: netlist $netlist"

# cell models from Liberty, except the clock gate, whose latch Liberty gives only as a state table
mapfile -t cells < <(grep -oE '^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ ' "$netlist" | tr -d ' ' | sort -u)
[ ${#cells[@]} -gt 0 ] || fail "no standard cells in $netlist"
libraries=""
for flavor in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    for file in "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavor}_TT_nldm_*.lib*; do
      [ -f "$file" ] || fail "no $group $flavor Liberty in $platform/lib/NLDM"
      libraries="$libraries read_liberty -ignore_miss_func $file;"
    done
  done
done
logic_cells=()
gates=()
for cell in "${cells[@]}"; do
  if [[ $cell == ICG* ]]; then
    gates+=("$cell")
  else
    logic_cells+=("$cell")
  fi
done
yosys -q -l "$build/cells.log" -p "$libraries select ${logic_cells[*]}; opt_clean; write_verilog -selected -noattr $build/liberty.v" \
  > /dev/null 2>&1 || fail "cell models failed, see $build/cells.log"
for cell in "${logic_cells[@]}"; do
  grep -q "^module $cell(" "$build/liberty.v" || fail "no Liberty function for $cell"
done

# A flop behind a clock gate whose enable is unknown sees its clock rise to x, which Verilog takes as an edge, so the
# Liberty model would load D. Each flop is rewritten to go unknown on such an edge unless D equals its state.
awk '
  /^  always @\(posedge [A-Za-z0-9_]+\)$/ {
    clock = $3
    sub(/\)$/, "", clock)
    print
    flop = 1
    next
  }
  flop && /^    [A-Za-z0-9_]+ <= [A-Za-z0-9_]+;$/ {
    state = $1
    next_state = $3
    sub(/;$/, "", next_state)
    printf "    %s <= (%s === 1'"'"'b1 || %s === %s) ? %s : 1'"'"'bx;\n", state, clock, next_state, state, next_state
    flop = 0
    rewritten++
    next
  }
  { print }
  END { print "// flops " rewritten + 0 }' "$build/liberty.v" > "$build/cells.v"
blocks=$(grep -c "^  always" "$build/cells.v" || true)
[ "$(tail -1 "$build/cells.v")" = "// flops $blocks" ] || fail "a sequential cell model other than a rising-edge flop, see $build/cells.v"
: > "$build/clock_gates.sv"
for cell in "${gates[@]}"; do
  cat >> "$build/clock_gates.sv" <<EOF
module $cell (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done

# one bench for each clk delay, or the bench itself
benches=()
if [ -n "${CLOCK_OFFSETS:-}" ]; then
  for offset in $CLOCK_OFFSETS; do
    [[ $offset =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "clock offset $offset is not a number of ns"
    awk -v offset="$offset" '!done && /^    #[0-9.]+;$/ { print "    #" offset ";"; done = 1; next } { print }
      END { exit !done }' tests/xcheck_tb.sv > "$build/xcheck_tb_$offset.sv" || fail "no clk delay in tests/xcheck_tb.sv"
    benches+=("$build/xcheck_tb_$offset.sv")
  done
else
  benches=(tests/xcheck_tb.sv)
fi

# build and run
status=0
for bench in "${benches[@]}"; do
  name=$(basename "$bench" .sv)
  start=$(date +%s)
  iverilog -g2012 -s xcheck_tb -o "$build/$name.vvp" rtl/cse_pkg.sv "$build/cells.v" "$build/clock_gates.sv" \
    tb/models/*.sv "$netlist" "$bench" > "$build/build_$name.log" 2>&1 || {
    head -20 "$build/build_$name.log" >&2
    fail "compile failed, see $build/build_$name.log"
  }
  built=$(date +%s)
  result=0
  timeout "$limit" vvp -n "$build/$name.vvp" > "$build/run_$name.log" 2>&1 || result=$?
  grep "^XCHECK" "$build/run_$name.log" | sed "s/^/$name: /" || true
  echo "check_x_netlist: $name build $((built - start)) s, run $(($(date +%s) - built)) s"
  [ $result -ne 124 ] || echo "check_x_netlist: $name stopped after $limit s" >&2
  if [ $result -ne 0 ] || ! grep -q "^XCHECK PASS" "$build/run_$name.log"; then
    echo "check_x_netlist: $name failed, see $build/run_$name.log" >&2
    status=1
  fi
done
[ $status -eq 0 ] || fail "failed"
echo "check_x_netlist: PASS"
