#!/bin/sh
# usage: scripts/check_xprop_cases.sh NETLIST
# Each case leaves one control register without its reset, in a copy of an
# RTL file or of the netlist, and the four-state check must then report that
# output unknown.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:?netlist}
work=$root/build/checks/xprop_cases
passed=0
failed=0

mkdir -p "$work"
for case in "$root"/tests/cases/xprop/*.sed; do
    name=$(basename "$case" .sed)
    target=$(sed -n 's/^# file: //p' "$case")
    expect=$(sed -n 's/^# expect: //p' "$case")
    mkdir -p "$work/$name"
    if [ "$target" = netlist ]; then
        original=$netlist
        copy=$work/$name/ekf_tracker.v
    else
        original=$root/$target
        copy=$work/$name/$(basename "$target")
    fi
    if [ ! -f "$original" ]; then
        echo "MISS $name: $original not found"
        failed=$((failed + 1))
        continue
    fi
    sed -f "$case" "$original" > "$copy"
    if cmp -s "$original" "$copy"; then
        echo "MISS $name: the case changed nothing"
        failed=$((failed + 1))
        continue
    fi
    if [ "$target" = netlist ]; then
        "$root/scripts/check_xprop.sh" -w "$work/$name" "$copy" > "$work/$name/check.log" 2>&1
    else
        "$root/scripts/check_xprop.sh" -w "$work/$name" -r "$target=$copy" rtl > "$work/$name/check.log" 2>&1
    fi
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
