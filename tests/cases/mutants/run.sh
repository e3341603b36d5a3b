#!/bin/sh
# Unit benches against mutated RTL copies: tests/cases/mutants/run.sh [PATCH...]
set -u
cd "$(dirname "$0")/../../.."

build=${MUTANT_BUILD:-build/mutants}
case $build in
    /*) ;;
    *) build=$PWD/$build ;;
esac
patches=${*:-$(ls tests/cases/mutants/*.patch)}
survived=0
broken=0

for patch in $patches; do
    name=$(basename "$patch" .patch)
    # each patch names its bench on a line "Bench: SUITE [BENCH]"
    bench=$(sed -n 's/^Bench: //p' "$patch")
    out=$build/$name
    start=$(date +%s)

    # mutated copy of rtl/
    rm -rf "$out"
    mkdir -p "$out/rtl"
    cp rtl/*.v "$out/rtl/"
    if ! patch -s -p1 -d "$out/rtl" < "$patch" > "$out/patch.log" 2>&1; then
        echo "error    $name: the patch does not apply, see $out/patch.log"
        broken=1
        continue
    fi

    # the unit bench on the copy
    case $bench in
        "hostio "*)
            RTL_DIR=$out/rtl HOSTIO_BUILD=$out/bench tests/hostio/run.sh ${bench#hostio } > "$out/bench.log" 2>&1
            ;;
        "ring "*)
            RTL_DIR=$out/rtl BUILD_DIR=$out/bench tests/ring/run.sh ${bench#ring } > "$out/bench.log" 2>&1
            ;;
        link)
            RTL_DIR=$out/rtl BUILD=$out/bench tests/link/run.sh > "$out/bench.log" 2>&1
            ;;
        probe-cut)
            RTL_DIR=$out/rtl BUILD=$out/bench tests/probe/run_cut_after_orphan.sh > "$out/bench.log" 2>&1
            ;;
        *)
            echo "error    $name: unknown bench '$bench'"
            broken=1
            continue
            ;;
    esac
    status=$?
    seconds=$(( $(date +%s) - start ))

    # A failed build says nothing about the mutant.
    if grep -q -e '^%Error' -e '^build failed' "$out/bench.log"; then
        echo "error    $name: $bench did not build, see $out/bench.log"
        broken=1
    elif [ $status -eq 0 ]; then
        echo "survived $name: $bench passed (${seconds} s)"
        survived=1
    else
        first=$(cat $(find "$out/bench" -name '*.log' ! -name '*build*') "$out/bench.log" 2>/dev/null |
            grep -m 1 -e '^ERROR' -e '^watchdog')
        echo "caught   $name: $bench (${seconds} s) ${first:-BENCH FAIL}"
    fi
done

if [ $survived -ne 0 ] || [ $broken -ne 0 ]; then
    echo "MUTANTS FAIL"
    exit 1
fi
echo "MUTANTS PASS"
