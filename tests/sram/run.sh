#!/usr/bin/env bash
# SRAM wrapper bench in Verilator, with a non-zero exit on any failure
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${SRAM_BUILD_DIR:-$root/build/sram}
seed=${SEED:-1}
threads=${THREADS:-4}
mkdir -p "$out"

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sources="$root/rtl/sram_512x32.v $root/rtl/sram_256x32.v $root/rtl/clock_gate.v"
models="$root/tb/sram_models.v $cells/primitives.v $cells/sky130_fd_sc_hd.v"

bench=tb_sram
build="$out/$bench"
log="$out/$bench.seed$seed.log"
rm -rf "$build"

verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module "$bench" --Mdir "$build" -o "$bench" \
    "$root/tests/sram/$bench.sv" $sources $models > "$build.build.log" 2>&1 || {
    echo "$bench: build failed, see $build.build.log"
    exit 1
}

status=0
if ! "$build/$bench" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1; then
    echo "$bench: simulation exited with an error"
    status=1
fi
grep -E "^FAIL|reads checked|passed, .* failed" "$log" | head -40 || true
if ! grep -qE "^[0-9]+ passed, 0 failed$" "$log"; then
    echo "$bench: FAILED (seed $seed), log in $log"
    status=1
fi

exit $status
