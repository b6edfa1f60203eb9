#!/bin/sh
# usage: scripts/check_scan.sh NETLIST [CHAIN_REPORT] [WORK]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:?netlist}
report=${2:-$(dirname "$netlist")/../logs/sky130hd/ekf_tracker/base/3_3_place_gp.log}
work=${3:-$root/build/checks/scan/$(basename "$(dirname "$netlist")")}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
build_limit=${SCAN_BUILD_LIMIT:-2400}
run_limit=${SCAN_RUN_LIMIT:-600}
threads=${SCAN_THREADS:-4}

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

[ -f "$netlist" ] || fail "$netlist not found"
[ -f "$report" ] || fail "chain report $report not found"
[ -d "$cells" ] || fail "cell models not found under $cells"
mkdir -p "$work" || fail "cannot make $work"

# chain lengths from the stitch report
grep -o 'chain [0-9]*: [0-9]* registers on [a-z_]*' "$report" > "$work/chains.txt"
plusargs=""
total=0
for chain in 0 1 2 3 4 5 6 7; do
    clock=core_clk
    [ $chain -eq 7 ] && clock=fabric_clk
    count=$(grep -c "^chain $chain: " "$work/chains.txt")
    [ "$count" -eq 1 ] || fail "chain $chain is reported $count times in $report"
    length=$(sed -n "s/^chain $chain: \([0-9]*\) registers on $clock\$/\1/p" "$work/chains.txt")
    [ -n "$length" ] || fail "chain $chain is not reported on $clock"
    plusargs="$plusargs +length$chain=$length"
    total=$((total + length))
done
[ "$(wc -l < "$work/chains.txt")" -eq 8 ] || fail "the report lists other chains than 0 to 7"

# every scan register of the netlist must be in a chain
scan_cells=$(grep -c '\.SCD(' "$netlist")
[ "$scan_cells" -eq "$total" ] || fail "$scan_cells scan registers in the netlist, $total in the chains"
echo "chains:$plusargs ($total registers)"

# Verilator builds through make, which must not take the settings of a make
# that called this script.
unset MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES

# The run is a few thousand cycles, so the model is compiled without
# optimization, which takes a fraction of the default build time.
rm -rf "$work/obj"
timeout "$build_limit" verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_shift_tb -Mdir "$work/obj" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$root/tb/sram_models.v" "$netlist" \
    "$root/tests/scan/scan_shift_tb.sv" > "$work/build.log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -20 "$work/build.log"; fail "build ended with status $status (see $work/build.log)"; }

# Registers start from random values, not zero, so that a chain that is cut
# cannot pass on its own reset state.
timeout "$run_limit" "$work/obj/Vscan_shift_tb" $plusargs +verilator+rand+reset+2 +verilator+seed+7 \
    > "$work/run.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) chain|cycles at' "$work/run.log"
[ $status -eq 0 ] || fail "simulation ended with status $status (see $work/run.log)"
verdict=$(grep -v '^- ' "$work/run.log" | tail -1)
[ "$verdict" = "SCAN PASS" ] || { echo "$verdict"; exit 1; }
echo "SCAN PASS: $netlist"
