#!/bin/sh
# Scan shift check of the stitched isb_core: ./tests/scan/run.sh [NETLIST [BUILD_DIR]]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=${1:-build/isb_core/results/ihp-sg13g2/isb_core/base/6_final.v}
build=${2:-build/scan}
mkdir -p "$build"

if [ ! -f "$netlist" ]; then
    echo "SCAN FAIL: no netlist $netlist"
    exit 1
fi

# chain lengths from the netlist
python3 tests/scan/chain_lengths.py "$netlist" > "$build/chains.txt" 2>&1
status=$?
cat "$build/chains.txt"
if [ $status -ne 0 ]; then
    echo "SCAN FAIL: chains do not trace from scan_out to scan_in"
    exit 1
fi
lengths=$(awk '$1 == "chain" { printf " -GLENGTH%s=%s", $2, $3 }' "$build/chains.txt")
if [ "$(echo $lengths | wc -w)" -ne 4 ]; then
    echo "SCAN FAIL: expected four chains"
    exit 1
fi

# gate-level build
platform=$FLOW_HOME/platforms/ihp-sg13g2/verilog
verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps +define+FUNCTIONAL $lengths \
    --top-module scan_tb -Mdir "$build/obj" -o scan_tb \
    tests/scan/scan_tb.sv "$netlist" \
    $platform/sg13g2_stdcell.v $platform/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    > "$build/build.log" 2>&1 || {
    tail -20 "$build/build.log"
    echo "SCAN FAIL: build"
    exit 1
}

# shift
"$build/obj/scan_tb" +verilator+quiet > "$build/run.log" 2>&1
grep "^SCAN" "$build/run.log"
[ "$(grep '^SCAN' "$build/run.log" | tail -1)" = "SCAN PASS" ]
