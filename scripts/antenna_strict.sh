#!/bin/bash
# Stricter antenna count of a GDS: antenna_strict.sh GDS TOPCELL OUTDIR
set -euo pipefail
gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
for file in "$gds" "$decks/antenna.drc" "$decks/sg13g2_tech_default.json"; do
    if [ ! -s "$file" ]; then
        echo "ERROR cannot read $file"
        exit 1
    fi
done

# The kit's deck credits a diode to every layer of its net. This copy credits it only
# from the layer that joins it upwards, which is where a router's diode protects.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc"
changed=$(diff "$decks/antenna.drc" "$out/strict.drc" | grep -c '^>' || true)
if [ "$changed" -ne 4 ]; then
    echo "ERROR the antenna deck changed: $changed of 4 lines edited"
    exit 1
fi

rm -f "$out/antenna.lyrdb"
timeout 3h klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$out/antenna.lyrdb" -rd threads=1 -rd log="$out/antenna.log" > "$out/klayout.log" 2>&1
if ! grep -q 'Executing rule Ant.i' "$out/antenna.log"; then
    echo "ERROR the deck did not reach its last rule ($out/antenna.log)"
    exit 1
fi
python3 scripts/antenna_ratios.py "$out/antenna.lyrdb" "$decks/sg13g2_tech_default.json"
