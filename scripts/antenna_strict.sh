#!/usr/bin/env bash
# Antenna ratios of the chip's GDS under a stricter reading of the kit's antenna deck.
#
# The kit's deck gives a whole net the diode allowance as soon as any diode touches it, and it
# counts a driver that only a higher metal joins. The SRAM abstracts carry no antenna values, so
# the sign-off command's check_antennas cannot see the nets that cross a macro's edge either.
# This run writes a copy of the kit's deck into the output folder at run time with two changes:
# every gate is held to the ratio without diode, and a layer's area counts zero for a gate only
# where a diode of more than 0.16 um2 is already joined to it at that layer. It reports the
# markers per rule. It is a measurement, not a sign-off check: the specification's antenna limit
# is judged by the sign-off command.
#
# Usage: scripts/antenna_strict.sh GDS OUTDIR
set -euo pipefail

gds=${1:?usage: antenna_strict.sh GDS OUTDIR}
out=${2:?usage: antenna_strict.sh GDS OUTDIR}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

test -f "$gds" || { echo "FAIL  $gds is missing"; exit 1; }
test -f "$decks/antenna.drc" || { echo "FAIL  the kit's antenna deck is missing"; exit 1; }
mkdir -p "$out"
rm -f "$out/antenna.lyrdb"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/antenna_strict.drc"
# Each of the three edits must have taken.
for pattern in "put('has_diode', 0)" '"d" => diode' 'area(d) > 0.16 ? 0 : area('; do
  grep -qF "$pattern" "$out/antenna_strict.drc" || { echo "FAIL  the deck copy lacks: $pattern"; exit 1; }
done

klayout -b -r "$out/antenna_strict.drc" -rd input="$gds" -rd topcell=kultarr_fcm \
  -rd report="$out/antenna.lyrdb" > "$out/antenna_strict.log" 2>&1 \
  || { tail -n 20 "$out/antenna_strict.log"; echo "FAIL  klayout stopped"; exit 1; }

python3 - "$out/antenna.lyrdb" <<'EOF'
# Each gate that breaks a cumulative rule is marked once for every layer from there up, with the
# layer ratios as properties. The summary gives each gate once, with its highest cumulative ratio.
import re
import sys
import xml.etree.ElementTree as ET
from collections import Counter

root = ET.parse(sys.argv[1]).getroot()
categories = [c.findtext("name") for c in root.iter("category")]
if not categories:
    sys.exit("FAIL  the report names no rule")
counts = Counter()
gates = {}
for item in root.iter("item"):
    rule = item.findtext("category").strip("'")
    counts[rule] += 1
    polygon, ratios = None, {}
    for value in item.iter("value"):
        text = value.text or ""
        if text.startswith("polygon: "):
            polygon = text[len("polygon: "):]
        match = re.match(r"\[#(sum_m1_\w+|m1_ratio)\] float: (\S+)", text)
        if match:
            ratios[match.group(1)] = float(match.group(2))
    if polygon is None or not ratios:
        sys.exit(f"FAIL  a marker of {rule} has no polygon or no ratio")
    points = [tuple(map(float, p.split(","))) for p in polygon.strip("()").split(";")]
    corner = (min(p[0] for p in points), min(p[1] for p in points))
    gates[corner] = max(max(ratios.values()), gates.get(corner, 0.0))
print(f"antenna_strict: {len(categories)} rules, {sum(counts.values())} markers on {len(gates)} gate shapes")
for name, count in sorted(counts.items()):
    print(f"  {name:24s} {count}")
for (x, y), ratio in sorted(gates.items(), key=lambda g: -g[1]):
    print(f"  gate shape at {x:.3f} {y:.3f} um: cumulative metal ratio {ratio:.1f}")
EOF
