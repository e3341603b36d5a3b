#!/bin/sh
# Host interface unit testbenches:
# [RTL_DIR=dir] ./tests/hostio/run.sh [htx hevt hevt_queue hevt_queue_bad spi_regs read_spacing read_spacing_bad clk_rst]
set -u
cd "$(dirname "$0")/../.."

rtl=${RTL_DIR:-rtl}
build=${HOSTIO_BUILD:-build/hostio}
kit=$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
flags="--binary --timing -Wno-fatal -Wno-SPECIFYIGN -Wno-INITIALDLY -Wno-WIDTHEXPAND -Wno-ZERODLY --timescale 1ns/1ps -j 2"
benches=${*:-htx hevt hevt_queue hevt_queue_bad spi_regs read_spacing read_spacing_bad clk_rst}
failed=0
mkdir -p $build

# run_bench RUN TESTBENCH SOURCES...: status 0 on BENCH PASS, 1 on a failed
# run, 2 when the testbench did not build
run_bench() {
    run=$1
    bench=$2
    shift 2
    echo "== $run"
    if ! verilator $flags --top-module ${bench}_tb --Mdir $build/obj_$run tests/hostio/${bench}_tb.sv "$@" > $build/$run.build.log 2>&1; then
        echo "build failed, see $build/$run.build.log"
        echo "BENCH FAIL"
        return 2
    fi
    $build/obj_$run/V${bench}_tb +verilator+quiet | grep -v '^- ' > $build/$run.log
    cat $build/$run.log
    [ "$(tail -n 1 $build/$run.log)" = "BENCH PASS" ]
}

# A bad input must build and then fail its run.
expect_fail() {
    run_bench "$@"
    case $? in
        0)
            echo "$1 passed on a bad input"
            failed=1
            ;;
        1)
            echo "$1 failed as it must"
            ;;
        *)
            failed=1
            ;;
    esac
}

for bench in $benches; do
    case $bench in
        htx)
            run_bench htx htx $rtl/htx_fifo.v $rtl/htx_ddr.v $rtl/isb_ddr_out.v $rtl/isb_async_fifo.v $rtl/isb_sync.v $kit || failed=1
            ;;
        hevt)
            run_bench hevt hevt $rtl/hevt_rx.v $rtl/isb_async_fifo.v $rtl/isb_sync.v || failed=1
            ;;
        hevt_queue)
            for ep in 4 6 12; do
                run_bench hevt_queue_$ep hevt_queue -GNUM_EP=$ep $rtl/hevt_rx.v $rtl/isb_async_fifo.v $rtl/isb_sync.v || failed=1
            done
            ;;
        hevt_queue_bad)
            if tests/cases/hevt/narrow_queue.sh $rtl/hevt_rx.v $build/narrow_queue/hevt_rx.v; then
                expect_fail hevt_queue_bad hevt_queue -GNUM_EP=12 $build/narrow_queue/hevt_rx.v $rtl/isb_async_fifo.v $rtl/isb_sync.v
            else
                echo "narrow_queue.sh made no bad copy"
                failed=1
            fi
            ;;
        spi_regs)
            run_bench spi_regs spi_regs $rtl/spi_slave.v $rtl/regs.v $rtl/isb_sync.v || failed=1
            ;;
        read_spacing)
            run_bench read_spacing read_spacing $rtl/regs.v || failed=1
            ;;
        read_spacing_bad)
            # two reads in consecutive cycles, which a_read_spacing must stop
            expect_fail read_spacing_bad read_spacing -GBACK_TO_BACK=1 $rtl/regs.v
            ;;
        clk_rst)
            run_bench clk_rst clk_rst $rtl/clk_rst.v $rtl/spi_slave.v $rtl/regs.v $rtl/isb_sync.v $rtl/isb_reset_sync.v $rtl/isb_clock_mux.v $kit || failed=1
            ;;
        *)
            echo "unknown bench $bench"
            failed=1
            ;;
    esac
done

if [ $failed -eq 0 ]; then
    echo "BENCH PASS"
else
    echo "BENCH FAIL"
    exit 1
fi
