#!/bin/sh
# usage: scripts/check_test_enable.sh DB SDC_DIR [WORK]
# At least one test mode must leave scan_en free and time it, setup and hold,
# into the test enable of every scan register and clock gate.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
db=${1:?database}
sdc_dir=${2:?constraints folder}
work=${3:-$root/build/checks/test_enable/$(basename "$sdc_dir")}
threads=${TEST_ENABLE_THREADS:-4}
limit=${TEST_ENABLE_LIMIT:-600}

fail() {
    echo "TEST ENABLE FAIL: $*"
    exit 1
}

[ -f "$db" ] || fail "$db not found"
[ -n "${OPENROAD_EXE:-}" ] || fail "OPENROAD_EXE is not set"
[ -n "${REPORT_SLOW_LIBS:-}" ] && [ -n "${REPORT_FAST_LIBS:-}" ] || fail "REPORT_SLOW_LIBS or REPORT_FAST_LIBS is not set"
mkdir -p "$work" || fail "cannot make $work"

timed_modes=""
broken=0
for mode in shift capture; do
    sdc=$sdc_dir/ekf_tracker_$mode.sdc
    if [ ! -f "$sdc" ]; then
        echo "FAIL $mode: $sdc not found"
        broken=1
        continue
    fi
    timed=1
    for corner in slow fast; do
        libs=$REPORT_SLOW_LIBS
        [ $corner = fast ] && libs=$REPORT_FAST_LIBS
        log=$work/${mode}_$corner.log
        mkdir -p "$work/${mode}_$corner"
        CHECK_LIBS="$libs" CHECK_DB=$db CHECK_SDC=$sdc CHECK_RC=$root/flow/tech/layer_rc.tcl \
        CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_WORK=$work/${mode}_$corner \
            timeout "$limit" "$OPENROAD_EXE" -exit -threads "$threads" "$root/scripts/check_test_enable.tcl" \
            > "$log" 2>&1
        status=$?

        # exactly one verdict line, and a clean exit unless the verdict is FAIL
        result=$(grep -E "^(TIMED|UNTIMED|HELD|FAIL) $mode $corner: " "$log")
        count=$(printf '%s' "$result" | grep -c .)
        if [ "$count" -ne 1 ]; then
            echo "FAIL $mode $corner: $count verdict lines, exit $status (see $log)"
            broken=1
            timed=0
            continue
        fi
        echo "$result"
        case $result in
            TIMED*) [ $status -eq 0 ] || { echo "FAIL $mode $corner: exit $status after the verdict"; broken=1; timed=0; } ;;
            FAIL*) broken=1; timed=0 ;;
            *) [ $status -eq 0 ] || { echo "FAIL $mode $corner: exit $status after the verdict"; broken=1; }; timed=0 ;;
        esac
    done
    [ $timed -eq 1 ] && timed_modes="$timed_modes $mode"
done

[ $broken -eq 0 ] || fail "the check could not read every test mode of $sdc_dir (logs in $work)"
[ -n "$timed_modes" ] || fail "no test mode of $sdc_dir times scan_en into every test enable pin"
echo "TEST ENABLE PASS: scan_en timed in${timed_modes} ($sdc_dir)"
