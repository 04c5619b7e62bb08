#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
scan_dir=${SCAN_DIR:?}
library=$FLOW_HOME/platforms/asap7/lib/NLDM
test -s "$scan_dir/5_route.v"
test -s "$scan_dir/chains.txt"

# cell models from the slow corner's Liberty
liberty=""
for vt in LVT SLVT; do
    liberty="$liberty $library/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    liberty="$liberty $library/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    liberty="$liberty $library/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
    liberty="$liberty $library/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    liberty="$liberty $library/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
yosys -q -l "$scan_dir/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $scan_dir/cells.v"

# netlist and bench
rm -rf "$scan_dir/obj"
verilator --binary --timing -j "${THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
    --top-module scan_shift_tb --Mdir "$scan_dir/obj" -o scan_shift \
    "$scan_dir/cells.v" "$root/tests/scan/clock_gate_cells.v" "$root/rtl/macros/fakeram_256x128.v" \
    "$root/rtl/macros/fakeregfile_64x64.v" "$scan_dir/5_route.v" "$root/tests/scan/scan_shift_tb.sv" \
    > "$scan_dir/build.log" 2>&1 || {
    tail -n 20 "$scan_dir/build.log"
    exit 1
}

# shift
"$scan_dir/obj/scan_shift" +chains="$scan_dir/chains.txt" +seed="${SEED:-1}" > "$scan_dir/shift.log" 2>&1 || {
    tail -n 24 "$scan_dir/shift.log"
    exit 1
}
grep -v '^- ' "$scan_dir/shift.log"
test "$(grep -v '^- ' "$scan_dir/shift.log" | tail -n 1)" = "SCAN PASS"
