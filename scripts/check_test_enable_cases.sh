#!/bin/sh
# usage: scripts/check_test_enable_cases.sh DB SDC_DIR [WORK]
# Each case doctors a copy of the constraints or of the placed database, or
# stands a tool in that prints nothing, and the test enable check must then
# fail with the expected verdict.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
db=${1:?database}
sdc_dir=${2:?constraints folder}
work=${3:-$root/build/checks/test_enable/cases}
passed=0
failed=0

if [ ! -f "$db" ] || [ ! -f "$sdc_dir/ekf_tracker_capture.sdc" ]; then
    echo "FAIL check_test_enable_cases: $db or $sdc_dir/ekf_tracker_capture.sdc not found"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# one case against the check
run_case() {
    name=$1
    expect=$2
    case_db=$3
    case_sdc=$4
    timer=${5:-$OPENROAD_EXE}
    OPENROAD_EXE=$timer "$root/scripts/check_test_enable.sh" "$case_db" "$case_sdc" "$work/$name/check" > "$work/$name/check.out" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -q '^TEST ENABLE FAIL' "$work/$name/check.out" && grep -q "^$expect" "$work/$name/check.out"; then
        echo "CAUGHT $name: $(grep -m1 "^$expect" "$work/$name/check.out")"
        passed=$((passed + 1))
    else
        echo "MISS $name: exit $status, no line starting '$expect' (see $work/$name/check.out)"
        failed=$((failed + 1))
    fi
}

# constraints: each case gets its own copy of the folder, which the mode
# files source by their own location
sdc_case() {
    name=$1
    expect=$2
    edit=$3
    mkdir -p "$work/$name"
    cp -r "$sdc_dir" "$work/$name/sdc"
    capture=$work/$name/sdc/ekf_tracker_capture.sdc
    sh -c "$edit" edit "$capture"
    if [ -f "$capture" ] && cmp -s "$sdc_dir/ekf_tracker_capture.sdc" "$capture"; then
        echo "MISS $name: the case changed nothing"
        failed=$((failed + 1))
        return
    fi
    run_case "$name" "$expect" "$db" "$work/$name/sdc"
}

sdc_case capture_held "HELD capture" \
    'sed -i "/^set_case_analysis 1 \[get_ports scan_mode\]/i set_case_analysis 0 [get_ports scan_en]" "$1"'
sdc_case fabric_setup_exception "UNTIMED capture" \
    'echo "set_false_path -setup -from [get_ports scan_en] -to [get_clocks fabric_clk]" >> "$1"'
sdc_case hold_exception "UNTIMED capture" \
    'echo "set_false_path -hold -from [get_ports scan_en]" >> "$1"'
sdc_case capture_missing "FAIL capture" 'rm "$1"'

# placed database: the port renamed, one test enable cut from the tree, the
# clock gates removed
cat > "$work/doctor.tcl" <<'TCL'
read_db $::env(CASE_DB_IN)
set block [ord::get_db_block]

# The flow marks the scan enable tree dont_touch, which also refuses edits here.
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

switch $::env(CASE) {
    no_port {
        [$block findBTerm scan_en] rename scan_en_renamed
        puts "doctored: scan_en renamed"
    }
    register_cut - gate_cut {
        foreach inst [$block getInsts] {
            set enable [$inst findITerm SCE]
            if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
                continue
            }
            set gate [expr {[$inst findITerm GCLK] ne "NULL"}]
            if {$gate == ($::env(CASE) eq "gate_cut")} {
                $enable disconnect
                puts "doctored: [$inst getName]/SCE disconnected"
                break
            }
        }
    }
    no_gates {
        set removed 0
        foreach inst [$block getInsts] {
            if {[$inst findITerm GCLK] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        if {$removed > 0} {
            puts "doctored: $removed clock gates removed"
        }
    }
}
write_db $::env(CASE_DB_OUT)
TCL

for spec in "no_port:FAIL capture" "register_cut:UNTIMED capture" "gate_cut:UNTIMED capture" "no_gates:FAIL capture"; do
    name=${spec%%:*}
    expect=${spec#*:}
    mkdir -p "$work/$name"
    CASE=$name CASE_DB_IN=$db CASE_DB_OUT=$work/$name/ekf_tracker.odb \
        "$OPENROAD_EXE" -exit "$work/doctor.tcl" > "$work/$name/doctor.log" 2>&1
    if [ ! -f "$work/$name/ekf_tracker.odb" ] || ! grep -q '^doctored: ' "$work/$name/doctor.log"; then
        echo "MISS $name: the database was not doctored (see $work/$name/doctor.log)"
        failed=$((failed + 1))
        continue
    fi
    run_case "$name" "$expect" "$work/$name/ekf_tracker.odb" "$sdc_dir"
    rm -f "$work/$name/ekf_tracker.odb"
done

# a timer that prints no verdict
mkdir -p "$work/no_verdict"
run_case no_verdict "FAIL capture slow: 0 verdict lines" "$db" "$sdc_dir" true

echo "$passed caught, $failed missed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
