#!/bin/sh
# Murphi models of the ring protocol and the commit pipeline (rumur)
set -u

top=$(cd "$(dirname "$0")/.." && pwd)
out=$top/build/model
mkdir -p "$out"
status=0

# returns 1 if the checker finds an error, 2 if the model does not build
check() {
    name=$1
    rumur --threads 2 --pack-state off --output "$out/$name.c" "$out/$name.m" || return 2
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || return 2
    echo "== $name"
    result=0
    "$out/$name" > "$out/$name.log" 2>&1 || result=1
    grep -A2 'error trace for\|liveness property' "$out/$name.log"
    sed -n '/^Status:/,$p' "$out/$name.log" | grep -v '^$'
    return $result
}

# ring protocol, one context with every event
cp "$top/model/ring.m" "$out/ring.m"
check ring || status=1

# Without the open_failed mark a link reset counts every held frame as cut,
# also one that frame_rx counted at its close. This copy must fail on the
# counting invariant.
sed -e 's/^    if !ctx\[e\]\.linkFailed then/    if true then/' \
    "$top/model/ring.m" > "$out/ring_nomark.m"
cmp -s "$top/model/ring.m" "$out/ring_nomark.m" && status=1
check ring_nomark
result=$?
if [ $result -ne 1 ] || ! grep -q 'invariant "every frame is counted at most once' "$out/ring_nomark.log"; then
    echo "ring_nomark should fail on the counting invariant"
    status=1
fi

# ring protocol, two contexts on a smaller ring without reconfiguration
sed -e 's/^  NCTX: 1;/  NCTX: 2;/' \
    -e 's/^  SIZE: 6;/  SIZE: 4;/' \
    -e 's/^  MAXLEN: 3;/  MAXLEN: 2;/' \
    -e 's/^  MAXBURST: 2;/  MAXBURST: 1;/' \
    -e 's/^  MAXFRAMES: 3;/  MAXFRAMES: 2;/' \
    -e 's/^  RECONFIGS: 1;/  RECONFIGS: 0;/' \
    "$top/model/ring.m" > "$out/ring_two.m"
grep -q '^  NCTX: 2;' "$out/ring_two.m" || status=1
check ring_two || status=1

# commit pipeline
cp "$top/model/commit.m" "$out/commit.m"
check commit || status=1

exit $status
