#!/bin/sh
# usage: scripts/check_floorplan_cases.sh [DEF]
# Each case doctors a copy of the placed DEF, and the floorplan check must
# then fail on the item that the case names.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
def=${1:-$root/build/flow/place/ekf_tracker.def}
work=$(mktemp -d)
export CHECK_FLOORPLAN_DEF=${CHECK_FLOORPLAN_DEF:-$(dirname "$def")/../floorplan/ekf_tracker.def}
passed=0
failed=0

if [ ! -f "$def" ]; then
    echo "FAIL check_floorplan_cases: $def not found"
    exit 1
fi
for case in "$root"/tests/cases/floorplan/*.sed; do
    name=$(basename "$case" .sed)
    expect=$(sed -n 's/^# expect: //p' "$case")
    sed -f "$case" "$def" > "$work/$name.def"
    if cmp -s "$def" "$work/$name.def"; then
        echo "MISS $name: the case changed nothing"
        failed=$((failed + 1))
        continue
    fi
    "$root/scripts/check_floorplan.sh" place "$work/$name.def" > "$work/$name.log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -q "^FAIL $expect:" "$work/$name.log"; then
        echo "CAUGHT $name: $(grep "^FAIL $expect:" "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "MISS $name: exit $status, no FAIL $expect"
        failed=$((failed + 1))
    fi
done
# a pending row for an item that passes must fail that item
grep -v '^floorplan:' "$root/signoff/pending" > "$work/pending"
echo 'floorplan:die_aspect  a row for an item that passes' >> "$work/pending"
CHECK_PENDING=$work/pending "$root/scripts/check_floorplan.sh" place "$def" > "$work/stale_row.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "^FAIL die_aspect: passes" "$work/stale_row.log"; then
    echo "CAUGHT stale_row: $(grep "^FAIL die_aspect:" "$work/stale_row.log")"
    passed=$((passed + 1))
else
    echo "MISS stale_row: exit $status, no FAIL die_aspect"
    failed=$((failed + 1))
fi
rm -rf "$work"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
