#!/bin/sh
# usage: scripts/check_place.sh DB SDC LOG
# The placed design with one mode's constraints: a constraint gap, an illegal
# placement, a broken supply or an SDC object that matches nothing fails.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
db=$1
sdc=$2
log=$3

CHECK_LIBS="$REPORT_SLOW_LIBS" CHECK_DB=$db CHECK_SDC=$sdc \
    "$OPENROAD_EXE" -exit -threads "${PNR_THREADS:-8}" "$root/flow/place_checks.tcl" > "$log" 2>&1
status=$?
grep -A40 -E '^Warning|ERROR|not found' "$log" | grep -v '^read ' | head -60
if [ $status -ne 0 ] || grep -qE '^Warning|ERROR|not found' "$log"; then
    echo "check-place: failed"
    exit 1
fi
echo "check-place: constraints, placement and supplies clean"
