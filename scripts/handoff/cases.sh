#!/usr/bin/env bash
# Runs each hand-off read-back on a bad copy of its view from tests/cases/handoff_bad.sh; each run must fail with
# the expected message.
set -u
views=${HANDOFF_DIR:?HANDOFF_DIR names the hand-off views}
cases=$views/cases
rm -rf $cases
mkdir -p $cases/logs
tests/cases/handoff_bad.sh $views $cases || { echo "tests/cases/handoff_bad.sh failed"; exit 1; }
errors=0

# NAME EXPECTED COMMAND...
expect_failure() {
  local name=$1 expected=$2
  shift 2
  if env HANDOFF_DIR=$cases scripts/handoff/step.sh $name "$@" > /dev/null; then
    echo "$name: the read-back passed on its bad input"
    errors=$((errors + 1))
  elif grep -q -- "$expected" $cases/logs/$name.log; then
    echo "$name: fails as expected: $(grep -m1 -- "$expected" $cases/logs/$name.log)"
  else
    echo "$name: failed without '$expected', see $cases/logs/$name.log"
    errors=$((errors + 1))
  fi
}

expect_failure truncated_gds "FAIL: .*Unexpected end-of-file" $PYTHON scripts/handoff/readback_gds.py $cases/truncated.gds $views/views.counts
expect_failure truncated_lef "FAIL: read_lef .*ODB-0292" env HANDOFF_LEF=$cases/truncated.lef \
  VIEW_COUNTS=$views/views.counts TECH_LEF=$TECH_LEF $OPENROAD scripts/handoff/readback_lef.tcl
expect_failure moved_pin "FAIL: pin l2_rr_valid is on M6" env HANDOFF_LEF=$cases/moved_pin.lef \
  VIEW_COUNTS=$views/views.counts TECH_LEF=$TECH_LEF $OPENROAD scripts/handoff/readback_lef.tcl
expect_failure truncated_lib "FAIL: read_liberty" env MODEL_LIB=$cases/truncated.lib $STA \
  scripts/handoff/readback_model.tcl
expect_failure wrong_clock "FAIL: input l2_sw_valid has no setup arc to clk" env MODEL_LIB=$cases/wrong_clock.lib $STA \
  scripts/handoff/readback_model.tcl
expect_failure simulation_as_lvs "FAIL: .* instances, the database has" env NETLIST=$views/nilgai_cse.v NETLIST_KIND=lvs \
  LEF_FILES="$LEF_FILES" VIEW_COUNTS=$views/views.counts $OPENROAD scripts/handoff/readback_netlist.tcl
expect_failure truncated_netlist "FAIL: .*truncated.v" env NETLIST=$cases/truncated.v NETLIST_KIND=simulation \
  LEF_FILES="$LEF_FILES" VIEW_COUNTS=$views/views.counts $OPENROAD scripts/handoff/readback_netlist.tcl
expect_failure truncated_spef "FAIL: read_spef" env HANDOFF_CORNER=slow SPEF_FILE=$cases/truncated.slow.spef \
  LIB_FILES="$SLOW_LIB_FILES" $STA scripts/handoff/readback_spef.tcl
expect_failure wrong_unit "FAIL: setup slack .* differs" env HANDOFF_CORNER=slow SPEF_FILE=$cases/wrong_unit.slow.spef \
  LIB_FILES="$SLOW_LIB_FILES" $STA scripts/handoff/readback_spef.tcl
if diff -q $cases/pin_order_north.rst $views/pins/pin_order_north.rst > /dev/null; then
  echo "changed_pin_table: the comparison passed on a changed table"
  errors=$((errors + 1))
else
  echo "changed_pin_table: fails as expected: $(diff $views/pins/pin_order_north.rst $cases/pin_order_north.rst | grep -m1 '^>')"
fi

if [ $errors -ne 0 ]; then
  echo "FAIL: $errors read-backs did not fail as expected"
  exit 1
fi
echo "PASS: every hand-off read-back failed on its bad input"
