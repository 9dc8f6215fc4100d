#!/bin/bash
# The ECO route of release 1.1 (make release11-route), from ECO_INPUT_ODB to ECO_OUTPUT_ODB, records in ECO_RECORDS.
#
# First round: eco/route_hold.tcl takes off the wires of the patch's nets (ECO_NET_FILES) and of the nets with a
# wire on M1 or M2 over a new cell, eco/route_global.tcl routes them globally with every other wire as blockage, and
# eco/route_detail.tcl routes them in detail on route_scratch.def, where every other wire is special wiring. A held
# net in the router's remaining violations is routed with the patch in the next try (three at most), and
# eco/route_splice.tcl copies the new wires into the database.
#
# The router does not check corner spacing or the end-of-line rules against special wiring, so repair rounds
# follow (four at most): eco/route_check.tcl runs the router's rule check in tiles over every guide so far, on the
# ECO database and on the release database (ECO_RELEASE_ODB); eco/route_repair.py takes the markers that the
# release does not have and names the nets to route again; those are routed among the FIXED wires of every net
# near their guides (eco/route_window.py), and copied into the database. A marker found again at the same place
# after a repair that routed all its nets together has one of them routed in the next round, the others held; one
# found again after a clean repair that routed one of its nets among the others held is judged legal by the router,
# and is listed in route_accepted.txt for sign-off's routing check. The step ends when no other new marker is left,
# and fails if one is left after the fourth repair.
#
# Other inputs: ECO_ROUTE_THREADS, and LEF_FILES, LIB_FILES, SDC_FILE and the routing layers for the Tcl scripts.
set -u
records=$ECO_RECORDS
threads=$ECO_ROUTE_THREADS
start=$ECO_INPUT_ODB
output=$ECO_OUTPUT_ODB

run() { # log, script: an OpenROAD session whose log is kept, with its tail shown if it fails
  local log=$1 script=$2
  openroad -no_init -threads 8 -exit "$script" > "$log" 2>&1 || { tail -5 "$log"; return 1; }
}

# first round
rm -f "$records/route_release.txt" "$records/route_accepted.txt" && touch "$records/route_release.txt"
export ECO_NET_FILES="$ECO_NET_FILES $records/route_release.txt"
export ECO_NEW_CELLS=$records/new_cells.txt ECO_INPUT_ODB=$start
for try in 1 2 3; do
  export ECO_RECORDS=$records
  run "$records/route_hold_$try.log" eco/route_hold.tcl || exit 1
  grep '^route:' "$records/route_hold_$try.log"
  run "$records/route_global_$try.log" eco/route_global.tcl || exit 1
  grep 'GRT-0014\|GRT-0018' "$records/route_global_$try.log"
  ECO_ROUTE_DEF=$records/route_scratch.def ECO_ROUTE_ROUND=$try /usr/bin/time -v \
    openroad -no_init -threads "$threads" -exit eco/route_detail.tcl > "$records/route_$try.log" 2>&1
  status=$?
  grep '^route:\|Maximum resident\|Elapsed (wall' "$records/route_$try.log"
  if [ $status -eq 0 ]; then break; fi
  if [ $status -ne 2 ] || [ $try -eq 3 ]; then tail -5 "$records/route_$try.log"; exit 1; fi
done
ECO_OUTPUT_ODB=$output run "$records/route_splice.log" eco/route_splice.tcl || exit 1
grep '^route:' "$records/route_splice.log"
cp "$records/route_nets.txt" "$records/route_routed_nets.txt"
cp "$records/route.guide" "$records/route_all.guide"

# repair rounds
for round in 1 2 3 4 5; do
  # the release's markers are checked again only when the tiles have changed since the last round
  release=$records/route_check_$round.release
  ECO_CHECK_ODB=$output ECO_GUIDES=$records/route_all.guide ECO_CHECK_OUT=$release ECO_CHECK_TILES_ONLY=1 \
    run "$records/route_check_${round}_tiles.log" eco/route_check.tcl || exit 1
  release_check=""
  if [ $round -gt 1 ] && cmp -s "$release.tiles" "$records/route_check_$((round - 1)).release.tiles"; then
    cp "$records/route_check_$((round - 1)).release" "$release"
    echo "route_check: the release's markers of round $((round - 1)) cover the same tiles"
  else
    ECO_CHECK_ODB=$ECO_RELEASE_ODB ECO_GUIDES=$records/route_all.guide ECO_CHECK_OUT=$release \
      run "$records/route_check_${round}_release.log" eco/route_check.tcl &
    release_check=$!
  fi
  ECO_CHECK_ODB=$output ECO_GUIDES=$records/route_all.guide ECO_CHECK_OUT=$records/route_check_$round.eco \
    run "$records/route_check_${round}_eco.log" eco/route_check.tcl || exit 1
  if [ -n "$release_check" ]; then wait $release_check || exit 1; fi
  grep -h '^route_check' "$records/route_check_${round}_eco.log"
  last=(--accepted "$records/route_accepted.txt")
  if [ $round -gt 1 ]; then
    cp "$records/route_accepted.txt" "$records/route_accepted_before.txt"
    last+=(--accepted-before "$records/route_accepted_before.txt")
    last+=(--last-markers "$records/route_check_$((round - 1)).eco")
    last+=(--last-again "$records/route_again_$((round - 1)).txt")
    if [ $status -eq 0 ]; then last+=(--last-clean); fi
  fi
  python3 eco/route_repair.py "$records/route_check_$round.eco" "$records/route_check_$round.release" \
    "$records/route_routed_nets.txt" "$records/route_again_$round.txt" "${last[@]}" \
    > "$records/route_repair_$round.log" \
    || { tail -3 "$records/route_repair_$round.log"; exit 1; }
  grep "left to sign-off's" "$records/route_repair_$round.log"
  tail -1 "$records/route_repair_$round.log"
  if [ ! -s "$records/route_again_$round.txt" ]; then
    exit 0
  fi
  if [ $round -eq 5 ]; then
    echo "route: new markers are left after four repair rounds"
    exit 1
  fi
  work=$records/route_repair_$round
  rm -rf "$work" && mkdir -p "$work"
  export ECO_RECORDS=$work ECO_NET_FILES=$records/route_again_$round.txt ECO_NEW_CELLS= ECO_INPUT_ODB=$output
  run "$work/route_hold.log" eco/route_hold.tcl || exit 1
  grep '^route:' "$work/route_hold.log"
  run "$work/route_global.log" eco/route_global.tcl || exit 1
  grep 'GRT-0014\|GRT-0018' "$work/route_global.log"
  python3 eco/route_window.py "$work/route_base.def" "$work/route.guide" "$work/route_nets.txt" \
    "$work/route_window.def" || exit 1
  ECO_ROUTE_DEF=$work/route_window.def ECO_ROUTE_ROUND=repair$round /usr/bin/time -v \
    openroad -no_init -threads "$threads" -exit eco/route_detail.tcl > "$work/route.log" 2>&1
  status=$?
  grep '^route:\|Maximum resident\|Elapsed (wall' "$work/route.log"
  if [ $status -ne 0 ] && [ $status -ne 2 ]; then tail -5 "$work/route.log"; exit 1; fi
  ECO_OUTPUT_ODB=$output.repair run "$work/route_splice.log" eco/route_splice.tcl || exit 1
  grep '^route:' "$work/route_splice.log"
  mv "$output.repair" "$output"
  sort -u "$records/route_routed_nets.txt" "$work/route_nets.txt" -o "$records/route_routed_nets.txt"
  cat "$work/route.guide" >> "$records/route_all.guide"
done
