#!/bin/sh
# Every testbench run of design.json, with the RTL assertions on, from random start states.
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/bench_assert}
seeds=${SEEDS:-"1 2"}
cd "$root"
rm -rf "$build"
mkdir -p "$build"
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module epazote_ibc_tb \
    --Mdir "$build/obj" -o bench rtl/macros/fakeram_256x128.v rtl/macros/fakeregfile_64x64.v $files \
    > "$build/build.log" 2>&1 || {
    tail -n 20 "$build/build.log"
    echo "bench build FAIL"
    exit 1
}
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$build/runs.txt"
status=0
while read -r plusargs; do
    for seed in $seeds; do
        name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',-')_seed$seed
        timeout 120 "$build/obj/bench" +verilator+seed+$seed +verilator+rand+reset+2 $plusargs +period_ns=$period \
            > "$build/$name.log" 2>&1 || true
        if [ "$(grep -v '^- ' "$build/$name.log" | tail -n 1)" = "BENCH PASS" ] \
            && ! grep -qE "Assertion failed|BENCH FAIL|%Error" "$build/$name.log"; then
            echo "bench $name pass"
        else
            echo "bench $name FAIL"
            grep -m 3 -E "Assertion failed|BENCH FAIL|%Error" "$build/$name.log" || grep -v '^- ' "$build/$name.log" | tail -n 3
            status=1
        fi
    done
done < "$build/runs.txt"
exit $status
