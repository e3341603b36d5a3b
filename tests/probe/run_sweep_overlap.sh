#!/bin/sh
# Scheduler bench with +sweep_overlap: a third boundary inside a sweep while another waits.
# NUM_EP=N runs it with N endpoints (4 to 12) instead of 8.

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/probe_sweep${NUM_EP:+_ep$NUM_EP}}
mkdir -p $build

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module scheduler_tb ${NUM_EP:+-GNUM_EP=$NUM_EP} -Mdir $build/obj -o scheduler_tb \
    $root/tests/ring/scheduler_tb.sv $root/rtl/scheduler.v $root/rtl/bc_tx.v > $build/build.log 2>&1 \
    || { tail -20 $build/build.log; exit 2; }

$build/obj/scheduler_tb +verilator+quiet +sweep_overlap 2>&1 | grep -v '^- .*Verilog \$finish' > $build/run.log
cat $build/run.log
[ "$(tail -1 $build/run.log)" = "BENCH PASS" ]
