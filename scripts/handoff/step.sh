#!/usr/bin/env bash
# usage: step.sh NAME COMMAND...; the log goes to $HANDOFF_DIR/logs/NAME.log
set -u
name=$1
shift
log=$HANDOFF_DIR/logs/$name.log
/usr/bin/time -f "%e %M" -o "$log.time" "$@" > "$log" 2>&1
status=$?
read -r seconds kilobytes < <(tail -n 1 "$log.time")
rm -f "$log.time"
grep -E "^(PASS|FAIL)" "$log" | sed "s/^/$name: /"
printf "%-16s %8.0f s %6.1f GB  exit %d\n" "$name" "$seconds" "$(echo "$kilobytes / 1048576" | bc -l)" $status \
  | tee -a "$HANDOFF_DIR/logs/times.txt"
if [ $status -ne 0 ]; then
  echo "$name failed, see $log"
  tail -n 5 "$log"
fi
exit $status
