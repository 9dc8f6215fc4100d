#!/bin/sh
# Generate, compile and run both ordering models. Each model must be clean
# with the protocol as specified, and each listed rule, when removed, must
# give a counterexample, so that the models are seen to catch each fault.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../../build/model/rumur}
mkdir -p "$out"

for tool in rumur cc sed; do
  command -v "$tool" >/dev/null || { echo "run.sh: $tool not found" >&2; exit 2; }
done

# build NAME MODEL [SWITCH=VALUE]
build() {
  name=$1
  model=$2
  src=$out/$name.m
  cp "$here/$model.m" "$src"
  if [ $# -eq 3 ]; then
    key=${3%%=*}
    value=${3#*=}
    grep -q "^  $key: [0-9]*;" "$src" || { echo "run.sh: no switch $key in $model" >&2; exit 2; }
    sed -i "s/^  $key: [0-9]*;/  $key: $value;/" "$src"
  fi
  rumur --quiet --threads 4 --deadlock-detection off --output "$out/$name.c" "$src"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
}

failed=0

for model in cse_messages cse_pipeline; do
  build "$model" "$model"
  start=$(date +%s)
  if "$out/$model" >"$out/$model.log" 2>&1 && grep -q "No error found" "$out/$model.log"; then
    states=$(grep "states," "$out/$model.log" | sed 's/^[[:space:]]*//')
    echo "PASS $model: $states (wall $(( $(date +%s) - start )) s)"
  else
    echo "FAIL $model: see $out/$model.log"
    failed=1
  fi
done

while read -r model switch; do
  name=${model}_$(echo "$switch" | tr '=' '_')
  build "$name" "$model" "$switch"
  if "$out/$name" >"$out/$name.log" 2>&1; then
    echo "FAIL $model with $switch: no counterexample"
    failed=1
  else
    reason=$(grep -A2 "error trace for the error" "$out/$name.log" | sed -n '3p' | sed 's/^[[:space:]]*//')
    [ -n "$reason" ] || reason=$(grep -m1 "violated" "$out/$name.log" | sed 's/^[[:space:]]*//')
    if [ -z "$reason" ]; then
      echo "FAIL $model with $switch: verifier ended without a counterexample"
      failed=1
    else
      echo "caught $model with $switch: $reason"
    fi
  fi
done <<LIST
cse_messages RESTORE_ORDER=2
cse_messages SAVE_WAITS_RESTORE=0
cse_messages TAG_BEFORE_DATA=0
cse_messages FILL_AFTER_MAC_WRITE=0
cse_messages WRITEBACK_INVALIDATES=0
cse_messages SAVE_IN_ORDER=0
cse_pipeline BUSY_MODE=1
cse_pipeline BUSY_MODE=2
cse_pipeline BUSY_MODE=3
cse_pipeline WB_MATCH_WAIT=0
cse_pipeline SAVE_WAITS_RESTORE=0
LIST

exit $failed
