#!/usr/bin/env bash
# Builds and runs the host path benches in Verilator; exits non-zero on any failure.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${HOST_BUILD_DIR:-$root/build/host}
seed=${SEED:-1}
threads=${THREADS:-4}
mkdir -p "$out"

rtl=$(ls "$root"/rtl/*.v)
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
models="$root/tb/sram_models.v $cells/primitives.v $cells/sky130_fd_sc_hd.v"

benches=${BENCHES:-"tb_host_top tb_mem_host tb_cdc_fifo tb_cfg_regs"}
status=0

for bench in $benches; do
    build="$out/$bench"
    sources="$rtl"
    if [ "$bench" = tb_cdc_fifo ]; then
        sources="$(echo "$rtl" | grep -v '/sync_2ff.v$') $root/tests/host/sync_2ff_jitter.sv"
    fi
    rm -rf "$build"
    verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
        --x-assign unique --x-initial unique -DFUNCTIONAL -DUNIT_DELAY= \
        -I"$root/rtl" --top-module "$bench" --Mdir "$build" -o "$bench" \
        "$root/tests/host/$bench.sv" $sources $models > "$build.build.log" 2>&1 || {
        echo "$bench: build failed, see $build.build.log"
        status=1
        continue
    }
    log="$out/$bench.seed$seed.log"
    if ! "$build/$bench" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1; then
        echo "$bench: simulation exited with an error"
        status=1
    fi
    grep -E "^FAIL|passed, .* failed|^reset sweep" "$log" | head -40 || true
    if ! grep -qE "^[0-9]+ passed, 0 failed$" "$log"; then
        echo "$bench: FAILED (seed $seed), log in $log"
        status=1
    fi
done

exit $status
