#!/bin/sh
# Build and run the ring unit testbenches: ./run.sh [scheduler|ring ...]
# NUM_EP=N builds the scheduler bench for N endpoints (4 to 12) instead of 8.
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL=${RTL_DIR:-$ROOT/rtl}
BUILD=${BUILD_DIR:-$ROOT/build/ring}
CELLS=$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
BENCHES=${*:-scheduler ring}

status=0
for bench in $BENCHES; do
    case $bench in
        scheduler) sources="$RTL/scheduler.v $RTL/bc_tx.v" ;;
        ring) sources="$RTL/ring_mgr.v $RTL/ring_context.v $RTL/host_rd.v $RTL/scheduler.v $RTL/isb_clock_gate.v $CELLS" ;;
        *) echo "unknown bench $bench"; exit 2 ;;
    esac

    name=$bench
    params=
    if [ $bench = scheduler ] && [ -n "${NUM_EP:-}" ]; then
        name=scheduler-ep$NUM_EP
        params=-GNUM_EP=$NUM_EP
    fi

    out=$BUILD/$name
    mkdir -p "$out"
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --top-module ${bench}_tb $params -Mdir "$out/obj" -o ${bench}_tb \
        "$ROOT/tests/ring/${bench}_tb.sv" $sources > "$out/build.log" 2>&1 || {
        tail -20 "$out/build.log"
        echo "BENCH FAIL"
        status=1
        continue
    }
    # drop the simulator's own note on $finish so that the verdict ends the log
    "$out/obj/${bench}_tb" +verilator+quiet 2>&1 | grep -v '^- .*Verilog \$finish' > "$out/run.log" || true
    echo "== $name"
    tail -4 "$out/run.log"
    [ "$(tail -1 "$out/run.log")" = "BENCH PASS" ] || status=1
done

if [ $status -eq 0 ]; then
    echo "BENCH PASS"
else
    echo "BENCH FAIL"
fi
exit $status
