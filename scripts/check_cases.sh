#!/usr/bin/env bash
# Runs every project check once on a missing database and once on a bad one built from the flow's own
# databases by a script in tests/cases; each run must fail, and with the expected message.
set -u
results=build/flow/results/asap7/nilgai_cse/base
cases=build/flow/cases
mkdir -p $cases
openroad="openroad -no_init -threads 8 -exit"
export PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 PROJECT_DIR=$PWD
errors=0

# NAME CHECK SOURCE_DB EXPECTED [extra environment]
run_case() {
  local name=$1 check=$2 source=$3 expected=$4
  shift 4
  if [ ! -f "$source" ]; then
    echo "$name: no $source; run the flow first"
    errors=$((errors + 1))
    return
  fi
  if env "$@" DESIGN_ODB=$cases/missing.odb $openroad scripts/$check.tcl > $cases/$name.missing.log 2>&1; then
    echo "$name: $check passed on a missing database"
    errors=$((errors + 1))
  else
    echo "$name: $check fails on a missing database"
  fi
  if ! env DESIGN_ODB=$source CASE_ODB=$cases/$name.odb $openroad tests/cases/$name.tcl > $cases/$name.build.log 2>&1; then
    echo "$name: tests/cases/$name.tcl failed, see $cases/$name.build.log"
    errors=$((errors + 1))
    return
  fi
  if env "$@" DESIGN_ODB=$cases/$name.odb $openroad scripts/$check.tcl > $cases/$name.log 2>&1; then
    echo "$name: $check passed on the bad database"
    errors=$((errors + 1))
  elif grep -q -- "$expected" $cases/$name.log; then
    echo "$name: $check fails as expected: $(grep -m1 -- "$expected" $cases/$name.log)"
  else
    echo "$name: $check failed without '$expected', see $cases/$name.log"
    errors=$((errors + 1))
  fi
}

run_case floorplan_bad check_floorplan $results/3_place.odb "not R0 or MY"
grep -h "^FAIL" $cases/floorplan_bad.log
if ! grep -q "is routed on M8" $cases/floorplan_bad.log; then
  echo "floorplan_bad: check_floorplan did not report the wire on M8"
  errors=$((errors + 1))
fi
run_case slvt_bad check_slvt $results/3_place.odb "FAIL: .* SLVT"
run_case utilization_bad check_utilization $results/2_floorplan.odb "FAIL: utilization"
run_case utilization_eco_bad check_utilization $results/2_floorplan.odb "more than half a point above" \
  UTILIZATION_REFERENCE_PCT=40.5
run_case mac_congestion_bad check_mac_congestion $results/3_place.odb "layers over 90"
run_case flow_bad check_flow $results/3_3_place_gp.odb "l2_sw_parity" \
  CHECK_SDC=tests/cases/flow_bad.sdc LIB_FILES="${LIB_FILES:?LIB_FILES names the slow libraries}"
grep -h "^FAIL" $cases/flow_bad.log | head -8
run_case clock_report_bad clock_report $results/4_cts.odb "clock tree of clk is not built" \
  SLOW_LIB_FILES="$LIB_FILES" FAST_LIB_FILES="${FAST_LIB_FILES:?FAST_LIB_FILES names the fast libraries}"

if [ $errors -ne 0 ]; then
  echo "$errors case runs went wrong"
  exit 1
fi
echo "every check failed on its missing and its bad input"
