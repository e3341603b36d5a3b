#!/bin/sh
# Scan shift test of the stitched isb_core: tests/scan/run.sh [NETLIST_OR_ODB [BUILD_DIR]]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=${1:-build/isb_core/results/ihp-sg13g2/isb_core/base/6_final.v}
build=${2:-build/scan}

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

# tools and models
for tool in python3 iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "no $tool on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
platform=$FLOW_HOME/platforms/ihp-sg13g2/verilog
models="$platform/sg13g2_stdcell.v $platform/RM_IHPSG13_1P_2048x64_c2_bm_bist.v
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for model in $models; do
    [ -f "$model" ] || fail "no model $model"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$build" || fail "cannot create $build"
rm -f "$build/chains.txt" "$build/scan_sizes.svh" "$build/scan_chains.svh" "$build/cell_check.vvp" \
    "$build/scan_tb.vvp" "$build/run.log"

# netlist of a database
case $netlist in
*.odb)
    command -v openroad > /dev/null || fail "no openroad on PATH"
    rm -f "$build/isb_core.v"
    echo "read_db $netlist; write_verilog $build/isb_core.v" |
        openroad -no_init -no_splash -exit > "$build/netlist.log" 2>&1
    [ -s "$build/isb_core.v" ] || fail "no netlist written from $netlist"
    netlist=$build/isb_core.v
    ;;
esac

# chains from the netlist, against the stitching's intent
python3 tests/scan/chain_lengths.py "$netlist" "$build" > "$build/trace.log" 2>&1
status=$?
cat "$build/trace.log"
[ $status -eq 0 ] || fail "chain trace of $netlist"

# The kit's sequential models clock and reset through the delayed nets of their timing
# checks. Verilator leaves delayed_RESET_B undriven, which holds every flop in reset,
# and Icarus drives these nets only from version 13, so the simulator is tried on the
# cells first.
iverilog -g2012 -o "$build/cell_check.vvp" tests/scan/cell_check.sv "$platform/sg13g2_stdcell.v" \
    > "$build/cell_check.log" 2>&1 || fail "build of the cell check"
vvp -n "$build/cell_check.vvp" >> "$build/cell_check.log" 2>&1
grep "^SCAN" "$build/cell_check.log"
grep -q "^SCAN PASS kit cell models shift" "$build/cell_check.log" || fail "kit cell models under $(iverilog -V 2>&1 | head -1)"

# gate-level build
iverilog -g2012 -o "$build/scan_tb.vvp" -s scan_tb -I "$build" \
    tests/scan/scan_tb.sv "$netlist" $models > "$build/build.log" 2>&1 || {
    grep -v "sorry: ifnone" "$build/build.log" | tail -20
    fail "build"
}

# shift
timeout 600 vvp -n "$build/scan_tb.vvp" > "$build/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out"

# name the first wrong register of a failing chain
awk 'NR == FNR { name[$1 " " $2] = $4; next }
    /^SCAN FAIL chain .*first wrong register/ {
        chain = $4; sub(":", "", chain)
        for (field = 1; field <= NF; field++) if ($field == "number") number = $(field + 1)
        print $0 ", " name[chain " " number]; next }
    /^SCAN/' "$build/chains.txt" "$build/run.log"

passed=$(grep -c "^SCAN PASS chain" "$build/run.log")
last=$(grep "^SCAN" "$build/run.log" | tail -1)
case $last in
"SCAN PASS")
    [ "$passed" -eq 4 ] || fail "$passed of 4 chains shift"
    ;;
"SCAN FAIL"*)
    exit 1
    ;;
*)
    tail -5 "$build/run.log"
    fail "simulation ended without a result"
    ;;
esac
