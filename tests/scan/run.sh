#!/bin/sh
# Scan shift test of the stitched isb_core: tests/scan/run.sh [-c CORNER=SPEF]... [NETLIST_OR_ODB [BUILD_DIR]]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

# each -c gives a corner and its parasitics, and makes the shift run with that corner's delays
corners=""
while getopts c: option; do
    case $option in
    c) corners="$corners $OPTARG" ;;
    *) fail "usage: tests/scan/run.sh [-c CORNER=SPEF]... [NETLIST_OR_ODB [BUILD_DIR]]" ;;
    esac
done
shift $((OPTIND - 1))

netlist=${1:-build/isb_core/results/ihp-sg13g2/isb_core/base/6_final.v}
build=${2:-build/scan}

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
    echo "read_db $netlist; write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/isb_core.v" |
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

# chain lines of one run, with the name of the first wrong register of a failing chain
report() {
    awk -v prefix="$2" 'NR == FNR { name[$1 " " $2] = $4; next }
        /^SCAN FAIL chain .*first wrong register/ {
            chain = $4; sub(":", "", chain)
            for (field = 1; field <= NF; field++) if ($field == "number") number = $(field + 1)
            print prefix $0 ", " name[chain " " number]; next }
        /^SCAN/ { print prefix $0 }' "$build/chains.txt" "$1"
}

# The delayed shift takes each corner's SDF, written by OpenSTA from the sign-off SPEF,
# and runs the corners side by side, one thread each.
delayed_shift() {
    command -v sta > /dev/null || fail "no sta on PATH"
    libraries=$FLOW_HOME/platforms/ihp-sg13g2/lib
    sed 's|^`timescale 1ns/10ps|`timescale 1ns/1ps|' "$platform/sg13g2_stdcell.v" > "$build/sg13g2_stdcell.v" ||
        fail "no copy of the cell models"
    for corner in $corners; do
        name=${corner%%=*}
        spef=${corner#*=}
        case $name in
        slow_*) pick=max ;;
        typ_*) pick=typ ;;
        fast_*) pick=min ;;
        *) fail "corner $name is not a slow, typ or fast one" ;;
        esac
        [ -f "$spef" ] || fail "no SPEF $spef for $name"
        [ -f "$libraries/sg13g2_stdcell_$name.lib" ] || fail "no cell library for $name"
        set -- "$libraries"/RM_IHPSG13_1P_2048x64_c2_bm_bist_${name%_*}_*.lib
        [ $# -eq 1 ] && [ -f "$1" ] || fail "not one SRAM library for $name"
        rm -rf "$build/$name"
        mkdir -p "$build/$name"
        (
            SCAN_STDCELL_LIB=$libraries/sg13g2_stdcell_$name.lib SCAN_SRAM_LIB=$1 SCAN_NETLIST=$netlist \
                SCAN_SPEF=$spef SCAN_SDF=$build/$name/sta.sdf \
                sta -no_init -no_splash -threads 1 -exit tests/scan/write_sdf.tcl > "$build/$name/sta.log" 2>&1
            [ -s "$build/$name/sta.sdf" ] || exit 0
            python3 tests/scan/prepare_sdf.py $pick "$build/$name/sta.sdf" "$netlist" "$build/scan_chains.svh" \
                "$platform/sg13g2_stdcell.v,$platform/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" "$build/$name" \
                > "$build/$name/prepare.log" 2>&1 || exit 0
            cp "$build/scan_sizes.svh" "$build/$name/"
            iverilog -g2012 -gspecify -ginterconnect -o "$build/$name/scan_tb.vvp" -s scan_tb -I "$build/$name" \
                -DSCAN_SDF="\"$build/$name/isb_core.sdf\"" -DSCAN_VIOLATIONS="\"$build/$name/violations.log\"" \
                tests/scan/scan_tb.sv tests/scan/timing_check.sv "$build/$name/isb_core.v" "$build/sg13g2_stdcell.v" "$platform/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
                "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
                > "$build/$name/build.log" 2>&1 || exit 0
            start=$(date +%s)
            { timeout -k 60 4800 vvp -n "$build/$name/scan_tb.vvp" -sdf-verbose; echo $? > "$build/$name/status"; } 2>&1 |
                grep -v "Putting delay\|Substituting vpiPort" > "$build/$name/run.log"
            echo $(($(date +%s) - start)) > "$build/$name/seconds"
        ) &
    done
    wait

    failures=0
    for corner in $corners; do
        name=${corner%%=*}
        log=$build/$name/run.log
        echo "== $name"
        if [ ! -s "$build/$name/sta.sdf" ]; then
            grep -i "error" "$build/$name/sta.log" | head -5
            echo "SCAN FAIL: $name: no SDF written"
            failures=$((failures + 1))
            continue
        fi
        grep "unannotated" "$build/$name/sta.log" | sed "s/^/$name: /"
        sed "s/^/$name: /" "$build/$name/prepare.log"
        if [ ! -f "$build/$name/status" ]; then
            grep -v "Timing checks are not supported\|sorry: ifnone" "$build/$name/build.log" | tail -10
            echo "SCAN FAIL: $name: no simulation"
            failures=$((failures + 1))
            continue
        fi
        status=$(cat "$build/$name/status")
        [ "$status" -eq 0 ] || {
            echo "SCAN FAIL: $name: simulation ended with status $status (124 and 137 are the time limit)"
            failures=$((failures + 1))
        }

        # With -sdf-verbose Icarus names every SDF line that it ignores or cannot place.
        pattern="SDF ERROR\|SDF WARNING\|VPI error\|^ERROR\|^Error\|sorry"
        problems=$(grep -c "$pattern" "$log")
        grep "$pattern" "$log" | head -10
        if [ "$problems" -eq 0 ] && grep -q "SDF INFO: Loading" "$log"; then
            echo "$name: SCAN PASS SDF annotation: read with no warning or error"
        else
            echo "$name: SCAN FAIL SDF annotation: $problems warnings and errors"
            failures=$((failures + 1))
        fi
        report "$log" "$name: "

        # timing check violations by check, pin and register group
        if [ -s "$build/$name/violations.log" ]; then
            echo "$name: timing check violations by check and pin:"
            sed -E 's/^[^,]*, (setup|hold) of (rising|falling) ([^ ]+) ([^ ]+) to .*/\1 \4 \3/;
                    s/^[^,]*, (high|low) pulse of ([^ ]+) ([^ ,]+),.*/\1 \3 \2/; s/\[[0-9]+\]/[*]/g' \
                "$build/$name/violations.log" | sort | uniq -c | sort -rn | head -10
        fi
        verdict "$log" "$name: " || failures=$((failures + 1))
        echo "$name: shift simulated in $(cat "$build/$name/seconds") s"
    done
    [ $failures -eq 0 ]
}

# verdict of one run from its closing line
verdict() {
    passed=$(grep -c "^SCAN PASS chain" "$1")
    last=$(grep "^SCAN" "$1" | tail -1)
    case $last in
    "SCAN PASS")
        [ "$passed" -eq 4 ] || { echo "SCAN FAIL: $2$passed of 4 chains shift"; return 1; }
        ;;
    "SCAN FAIL"*)
        return 1
        ;;
    *)
        tail -5 "$1"
        echo "SCAN FAIL: $2simulation ended without a result"
        return 1
        ;;
    esac
}

[ -z "$corners" ] || {
    delayed_shift
    exit $?
}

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

report "$build/run.log" ""
verdict "$build/run.log" ""
