#!/bin/sh
# frame_rx with ring_mgr: link reset between a failed frame's close and its abort.

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD:-$root/build/probe_cut}
mkdir -p $build

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module cut_after_orphan_tb -Mdir $build/obj -o cut_after_orphan_tb \
    $root/tests/probe/cut_after_orphan_tb.sv $rtl/frame_rx.v $rtl/ring_mgr.v \
    $rtl/ring_context.v $rtl/isb_clock_gate.v \
    $FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v > $build/build.log 2>&1 \
    || { tail -20 $build/build.log; exit 2; }

$build/obj/cut_after_orphan_tb +verilator+quiet 2>&1 | grep -v '^- .*Verilog \$finish' > $build/run.log
cat $build/run.log
[ "$(tail -1 $build/run.log)" = "BENCH PASS" ]
