#!/bin/bash
# eco/route_repair.py on the cases in tests/cases/route_repair: the nets of the new markers, a marker found again
# after its nets were routed together (one of them only), a marker found again after one of its nets was routed among
# the others held (left to sign-off when that router ended clean, and in the rounds after), and the two inputs it
# must refuse (a new marker without a net, a line that is not a marker).
set -u
cases=tests/cases/route_repair
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT
fail=0
check() { # name, expected, got
  if cmp -s "$2" "$3"; then
    echo "route_repair_test: $1 pass"
  else
    echo "route_repair_test: $1 FAIL"; diff "$2" "$3"; fail=1
  fi
}
python3 eco/route_repair.py $cases/eco.markers $cases/release.markers $cases/routed.txt "$out/first.txt" \
  > "$out/first.log" || { cat "$out/first.log"; fail=1; }
check "first round" $cases/expected_first.txt "$out/first.txt"
python3 eco/route_repair.py $cases/eco.markers $cases/release.markers $cases/routed.txt "$out/again.txt" \
  --last-markers $cases/last.markers --last-again $cases/last_again.txt > "$out/again.log" \
  || { cat "$out/again.log"; fail=1; }
check "marker found again" $cases/expected.txt "$out/again.txt"
python3 eco/route_repair.py $cases/eco.markers $cases/release.markers $cases/routed.txt "$out/clean.txt" \
  --last-markers $cases/last.markers --last-again $cases/last_again.txt --last-clean --accepted "$out/accepted" \
  --accepted-before $cases/accepted_before.markers \
  > "$out/clean.log" || { cat "$out/clean.log"; fail=1; }
check "after a clean repair" $cases/expected_clean.txt "$out/clean.txt"
check "left to sign-off" $cases/expected_accepted.markers "$out/accepted"
for bad in no_net malformed; do
  if python3 eco/route_repair.py $cases/$bad.markers $cases/release.markers $cases/routed.txt "$out/bad.txt" \
      > "$out/bad.log" 2>&1; then
    echo "route_repair_test: $bad FAIL (accepted)"; fail=1
  else
    echo "route_repair_test: $bad refused: $(tail -1 "$out/bad.log")"
  fi
done
exit $fail
