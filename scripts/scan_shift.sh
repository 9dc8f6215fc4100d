#!/usr/bin/env bash
# usage: scripts/scan_shift.sh [--case NAME]
# DESIGN_ODB picks the database (default: the final one), NETLIST a netlist to simulate in its place.
# --case NAME first edits a copy of the database with tests/cases/NAME.tcl, on which the check must fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
design_odb=${DESIGN_ODB:-build/flow/results/asap7/nilgai_cse/eco/6_final.odb}
netlist=${NETLIST:-}
build=${CHECK_BUILD:-build/scan_shift}

fail() {
  echo "scan_shift: $*" >&2
  exit 1
}

case_name=""
while [ $# -gt 0 ]; do
  case $1 in
    --case) case_name=${2:?--case needs a name}; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done

for tool in openroad yosys verilator make g++; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in tests/scan_shift_tb.sv scripts/scan_shift_netlist.tcl rtl/cse_pkg.sv flow/config.mk tb/models/*.sv; do
  [ -f "$file" ] || fail "$file not found"
done
chains=$(sed -n 's/^export SCAN_CHAINS *= *\([0-9]*\)$/\1/p' flow/config.mk)
[ -n "$chains" ] || fail "no SCAN_CHAINS in flow/config.mk"

# a bad copy of the database for a case
if [ -n "$case_name" ]; then
  [ -z "$netlist" ] || fail "--case edits a database, not NETLIST"
  [ -f "tests/cases/$case_name.tcl" ] || fail "tests/cases/$case_name.tcl not found"
  [ -f "$design_odb" ] || fail "no database $design_odb"
  build=$build/$case_name
  mkdir -p "$build"
  env DESIGN_ODB="$design_odb" CASE_ODB="$build/case.odb" openroad -no_init -threads 4 -exit \
    "tests/cases/$case_name.tcl" > "$build/case.log" 2>&1 || fail "tests/cases/$case_name.tcl failed, see $build/case.log"
  design_odb=$build/case.odb
fi
mkdir -p "$build"
rm -f "$build/lengths.txt" "$build/run.log"

# netlist and expected lengths
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "no netlist $netlist"
  lefs="$platform/lef/asap7_tech_1x_201209.lef $(ls $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef)"
  lefs="$lefs $(ls $platform/lef/{fakeram_256x128,fakeram7_256x32,fakeram_256x64,fakeram7_64x256}.lef)"
else
  [ -f "$design_odb" ] || fail "no database $design_odb"
  lefs=""
fi
echo "scan_shift: netlist from ${netlist:-$design_odb}"
env SCAN_SHIFT_DIR="$build" SCAN_CHAINS="$chains" DESIGN_ODB="$design_odb" NETLIST="$netlist" LEF_FILES="$lefs" \
  openroad -no_init -threads 4 -exit scripts/scan_shift_netlist.tcl > "$build/netlist.log" 2>&1 \
  || { grep -E "Error|ERROR" "$build/netlist.log" | head -5 >&2; fail "netlist step failed, see $build/netlist.log"; }
[ -n "$netlist" ] || netlist=$build/nilgai_cse.v
[ -f "$netlist" ] || fail "no netlist $netlist"
[ "$(wc -l < "$build/lengths.txt")" -eq "$chains" ] || fail "no expected lengths, see $build/netlist.log"
grep "^Scan flops" "$build/netlist.log"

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
yosys -q -l "$build/cells.log" -p "$libraries select ${logic_cells[*]}; opt_clean; write_verilog -selected -noattr $build/cells.v" \
  > /dev/null 2>&1 || fail "cell models failed, see $build/cells.log"
for cell in "${logic_cells[@]}"; do
  grep -q "^module $cell(" "$build/cells.v" || fail "no Liberty function for $cell"
done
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

# build
start=$(date +%s)
verilator --binary --timing -j 4 --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  -Mdir "$build/obj" -o scan_shift rtl/cse_pkg.sv "$build/cells.v" "$build/clock_gates.sv" tb/models/*.sv \
  "$netlist" tests/scan_shift_tb.sv > "$build/build.log" 2>&1 || {
  grep -E "%Error" "$build/build.log" | head -10 >&2
  fail "build failed, see $build/build.log"
}
built=$(date +%s)

# run
lengths=()
longest=0
while read -r chain length; do
  lengths+=("+length$chain=$length")
  [ "$length" -le "$longest" ] || longest=$length
done < "$build/lengths.txt"
status=0
"$build/obj/scan_shift" "${lengths[@]}" +longest=$((2 * longest)) > "$build/run.log" 2>&1 || status=$?
grep "^SCAN" "$build/run.log" || true
echo "scan_shift: build $((built - start)) s, run $(($(date +%s) - built)) s"

# every chain reported and a pass, else a failure
measured=$(grep -c "^SCAN chain [0-9]* length" "$build/run.log" || true)
[ $status -eq 0 ] || fail "simulation stopped with status $status, see $build/run.log"
[ "$measured" -eq "$chains" ] || fail "$measured of $chains chains measured, see $build/run.log"
grep -q "^SCAN FAIL" "$build/run.log" && fail "chains failed, see $build/run.log"
[ "$(grep "^SCAN" "$build/run.log" | tail -1)" = "SCAN PASS $chains chains" ] || fail "no pass line, see $build/run.log"
echo "scan_shift: PASS"
