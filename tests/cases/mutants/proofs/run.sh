#!/bin/sh
# Equivalence proofs for the mutants no bench can catch: tests/cases/mutants/proofs/run.sh [NAME...]
set -u
cd "$(dirname "$0")/../../../.."

here=tests/cases/mutants/proofs
build=${PROOF_BUILD:-build/proofs}
case $build in
    /*) ;;
    *) build=$PWD/$build ;;
esac
names=${*:-clk_rst_host_hclk frame_rx_request_last ring_mgr_host_guard}
failed=0

for name in $names; do
    task=
    case $name in
        clk_rst_host_hclk)
            patch=host_hclk_term_stuck.patch job=clk_rst_miter ;;
        clk_rst_host_core_bad)
            patch=host_core_stuck.patch job=clk_rst_miter ;;
        frame_rx_request_last)
            patch=request_last_no_reset.patch job=frame_rx_request_last task=guarded ;;
        frame_rx_request_last_bad)
            patch=request_last_no_reset.patch job=frame_rx_request_last task=unguarded ;;
        ring_mgr_host_guard)
            patch=apply_host_guard_stuck.patch job=ring_mgr_host_guard ;;
        ring_mgr_released_bad)
            patch=apply_released_term_stuck.patch job=ring_mgr_host_guard ;;
        *)
            echo "failed $name: no such proof"
            failed=1
            continue
            ;;
    esac
    out=$build/$name
    start=$(date +%s)

    # mutated copy of rtl/
    rm -rf "$out"
    mkdir -p "$out/rtl"
    cp rtl/*.v "$out/rtl/"
    if ! patch -s -p1 -d "$out/rtl" < "$here/$patch" > "$out/patch.log" 2>&1; then
        echo "failed $name: the patch does not apply, see $out/patch.log"
        failed=1
        continue
    fi
    if [ "$job" = frame_rx_request_last ]; then
        sed -i 's/^endmodule/`include "frame_rx_request_last.vh"\n\nendmodule/' "$out/rtl/frame_rx.v"
    fi
    if [ "$job" = ring_mgr_host_guard ]; then
        sed -i 's/^endmodule/`include "ring_mgr_host_guard.vh"\n\nendmodule/' "$out/rtl/ring_mgr.v"
        sed -i 's/^endmodule/`include "ring_context_gate.vh"\n\nendmodule/' "$out/rtl/ring_context.v"
    fi

    # sby resolves the [files] entries from the repository root
    MUTANT_RTL=$out/rtl sby -f -j 2 -d "$out/sby" "$here/$job.sby" $task > "$out/sby.log" 2>&1
    seconds=$(( $(date +%s) - start ))
    status=$(cut -d ' ' -f 1 "$out/sby/status" 2>/dev/null)

    case $status in
        PASS)
            echo "proved $name (${seconds} s)"
            ;;
        FAIL)
            # the miter's own assertion has no source location
            where=$(sed -n -e 's/.*failed assertion .* at  step \([0-9]*\).*/assertion on the miter outputs fails at step \1/p' \
                -e 's/.*failed assertion .* at \([^ ][^ ]*\) step \([0-9]*\).*/assertion at \1 fails at step \2/p' "$out/sby.log" | head -n 1)
            echo "failed $name: ${where:-FAIL} (${seconds} s)"
            failed=1
            ;;
        *)
            echo "failed $name: sby ended with ${status:-no result}, see $out/sby.log (${seconds} s)"
            failed=1
            ;;
    esac
done

if [ $failed -ne 0 ]; then
    echo "PROOFS FAIL"
    exit 1
fi
echo "PROOFS PASS"
