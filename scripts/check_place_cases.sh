#!/bin/sh
# usage: scripts/check_place_cases.sh DB SDC
# Each case doctors a copy of the placed database or of the constraints, and
# the placement check must then fail.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
db=$1
sdc=$2
work=$(mktemp -d)
passed=0
failed=0

if [ ! -f "$db" ] || [ ! -f "$sdc" ]; then
    echo "FAIL check_place_cases: $db or $sdc not found"
    exit 1
fi

# Doctored constraints stand beside the originals, which they source by
# their own folder.
sdc_dir=$(dirname "$sdc")
unmatched=$sdc_dir/.case_unmatched.sdc
unconstrained=$sdc_dir/.case_unconstrained.sdc
trap 'rm -rf "$work" "$unmatched" "$unconstrained"' EXIT

# a constraint on a port that does not exist
cp "$sdc" "$unmatched"
printf 'set_input_delay 1.0 -clock core_clk [get_ports no_such_port]\n' >> "$unmatched"

# an unconstrained output
sed 's/^set_output_delay .*stream_outputs$//' "$sdc" > "$unconstrained"

# a cell moved off its site, and a macro moved into the logic rows
cat > "$work/doctor.tcl" <<'TCL'
read_db $::env(CASE_DB_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$::env(CASE) eq "off_site" && ![$master isBlock] && [$master getType] eq "CORE"} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 7}] $y
        break
    }
    if {$::env(CASE) eq "unplaced" && ![$master isBlock] && [$master getType] eq "CORE"} {
        $inst setPlacementStatus UNPLACED
        break
    }
}
write_db $::env(CASE_DB_OUT)
TCL

run_case() {
    name=$1
    case_db=$2
    case_sdc=$3
    if "$root/scripts/check_place.sh" "$case_db" "$case_sdc" "$work/$name.log" > "$work/$name.out" 2>&1; then
        echo "MISS $name: the placement check passed"
        failed=$((failed + 1))
    else
        echo "CAUGHT $name: $(grep -m1 -E '^Warning|ERROR|not found' "$work/$name.log")"
        passed=$((passed + 1))
    fi
}

run_case unmatched_object "$db" "$unmatched"
run_case unconstrained_output "$db" "$unconstrained"
for name in off_site unplaced; do
    CASE=$name CASE_DB_IN=$db CASE_DB_OUT=$work/$name.odb \
        "$OPENROAD_EXE" -exit "$work/doctor.tcl" > "$work/doctor_$name.log" 2>&1
    if [ ! -f "$work/$name.odb" ]; then
        echo "MISS $name: the doctored database was not written"
        failed=$((failed + 1))
        continue
    fi
    run_case "$name" "$work/$name.odb" "$sdc"
done

echo "$passed caught, $failed missed"
[ "$failed" -eq 0 ]
