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
rm -rf "$work"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
