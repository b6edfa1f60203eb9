#!/bin/sh
# usage: scripts/check_xprop.sh [-w WORK] [-r FILE=COPY] rtl|NETLIST
# SIM_BENCH names the simulator hook (tools/checks.mk).
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=""
replace=""
while getopts w:r: option; do
    case $option in
        w) work=$OPTARG ;;
        r) replace=$OPTARG ;;
        *) echo "XPROP FAIL: bad option"; exit 1 ;;
    esac
done
shift $((OPTIND - 1))
design=${1:?rtl or a netlist}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
run_limit=${XPROP_RUN_LIMIT:-900}

fail() {
    echo "XPROP FAIL: $*"
    exit 1
}

[ -n "${SIM_BENCH:-}" ] || fail "SIM_BENCH is not set"
[ -x "$SIM_BENCH" ] || fail "$SIM_BENCH is not executable"
[ -f "$cells/sky130_fd_sc_hd.v" ] || fail "cell models not found under $cells"
if [ "$design" = rtl ]; then
    work=${work:-$root/build/checks/xprop/rtl}
else
    [ -f "$design" ] || fail "$design not found"
    work=${work:-$root/build/checks/xprop/$(basename "$(dirname "$design")")}
fi
mkdir -p "$work" || fail "cannot make $work"

# sources
if [ "$design" = rtl ]; then
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json" \
        | sed "s#^#$root/#" > "$work/sources.txt" || fail "cannot read design.json"
    gate=""
else
    echo "$design" > "$work/sources.txt"
    gate=--gate
fi
if [ -n "$replace" ]; then
    original=$root/${replace%%=*}
    copy=${replace#*=}
    grep -qx "$original" "$work/sources.txt" || fail "$original is not a source"
    [ -f "$copy" ] || fail "$copy not found"
    sed -i "s#^$original\$#$copy#" "$work/sources.txt"
fi
printf '%s\n' "$root/tb/sram_models.v" "$root/tests/xprop/xprop_tb.sv" >> "$work/sources.txt"

# run
timeout "$run_limit" "$SIM_BENCH" $gate --include "$root/rtl" \
    --library "$cells/primitives.v" --library "$cells/sky130_fd_sc_hd.v" \
    xprop_tb "$work/sources.txt" > "$work/run.log" 2>&1
status=$?
grep '^XPROP' "$work/run.log"
[ $status -eq 0 ] || fail "simulation ended with status $status (see $work/run.log)"
[ "$(grep '^XPROP' "$work/run.log" | tail -1)" = "XPROP PASS" ] || exit 1
echo "XPROP PASS: $design"
