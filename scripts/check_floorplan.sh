#!/bin/sh
# usage: scripts/check_floorplan.sh [floorplan|place] [DEF]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
stage=${1:-place}
def=${2:-$root/build/flow/$stage/ekf_tracker.def}
tech=${PNR_TECH:-$root/build/tech}

if [ ! -f "$def" ]; then
    echo "FAIL check_floorplan: $def not found"
    exit 1
fi
settings=$(make -s --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
    TECH_DIR="$tech" print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-ADDITIONAL_LEFS \
    print-TECH_LEF print-SC_LEF) || {
    echo "FAIL check_floorplan: the flow settings could not be read"
    exit 1
}
value() {
    printf '%s\n' "$settings" | sed -n "s/^$1: //p"
}
lefs="$(value TECH_LEF) $(value SC_LEF) $(value ADDITIONAL_LEFS)"

log=$(mktemp)
CHECK_PENDING=${CHECK_PENDING:-$root/signoff/pending} CHECK_DEF=$def CHECK_FLOORPLAN_DEF=${CHECK_FLOORPLAN_DEF:-$(dirname "$def")/../floorplan/ekf_tracker.def} CHECK_STAGE=$stage CHECK_LEFS=$lefs CHECK_SETTINGS=$settings \
    openroad -exit -no_init -no_splash -threads 4 "$root/scripts/check_floorplan.tcl" >"$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|OPEN|[0-9]+ passed)|ERROR|Error' "$log"
if [ $status -eq 0 ] && ! grep -qE '^[0-9]+ passed, 0 failed, [0-9]+ open$' "$log"; then
    echo "FAIL check_floorplan: no summary line"
    status=1
fi
rm -f "$log"
exit $status
