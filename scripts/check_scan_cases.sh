#!/bin/sh
# usage: scripts/check_scan_cases.sh NETLIST [CHAIN_REPORT]
# Each case breaks one scan connection in a copy of the netlist, and the scan
# check must then fail on a chain, not on its build or set-up.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:?netlist}
report=${2:-$(dirname "$netlist")/../logs/sky130hd/ekf_tracker/base/3_3_place_gp.log}
work=$root/build/checks/scan_cases
passed=0
failed=0

if [ ! -f "$netlist" ]; then
    echo "FAIL check_scan_cases: $netlist not found"
    exit 1
fi
mkdir -p "$work"
for case in "$root"/tests/cases/scan/*.sed; do
    name=$(basename "$case" .sed)
    expect=$(sed -n 's/^# expect: //p' "$case")
    mkdir -p "$work/$name"
    sed -f "$case" "$netlist" > "$work/$name/ekf_tracker.v"
    if cmp -s "$netlist" "$work/$name/ekf_tracker.v"; then
        echo "MISS $name: the case changed nothing"
        failed=$((failed + 1))
        continue
    fi
    "$root/scripts/check_scan.sh" "$work/$name/ekf_tracker.v" "$report" "$work/$name" > "$work/$name/check.log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -q "^$expect" "$work/$name/check.log"; then
        echo "CAUGHT $name: $(grep "^$expect" "$work/$name/check.log" | head -1)"
        passed=$((passed + 1))
    else
        echo "MISS $name: exit $status, no line starting '$expect'"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
