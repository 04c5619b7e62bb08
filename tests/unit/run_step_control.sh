#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_step_control}
sources="$root/rtl/ibc_step_control.v $root/rtl/ibc_step_rate.v $root/rtl/ibc_step_compare.v $root/rtl/ibc_step_queue.v $root/rtl/ibc_vector_check.v $root/rtl/ibc_stall_control.v $root/rtl/ibc_clock_gate.v $root/tests/unit/ibc_step_control_tb.sv"
status=0
for lanes in 8 4; do
    rm -rf "$build/lanes$lanes"
    mkdir -p "$build/lanes$lanes"
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module ibc_step_control_tb -GLANES=$lanes \
        --Mdir "$build/lanes$lanes" -o tb $sources > "$build/lanes$lanes/build.log" 2>&1 || {
        tail -n 20 "$build/lanes$lanes/build.log"
        echo "BENCH FAIL"
        exit 1
    }
    "$build/lanes$lanes/tb" "$@" > "$build/lanes$lanes/run.log" 2>&1 || true
    echo "LANES $lanes"
    grep -v '^- ' "$build/lanes$lanes/run.log" | tail -n 12
    if [ "$(grep -v '^- ' "$build/lanes$lanes/run.log" | tail -n 1)" != "BENCH PASS" ]; then
        status=1
    fi
done
exit $status
