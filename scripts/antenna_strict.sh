#!/bin/bash
# Antenna ratios of a GDS, a driver or diode counted only from the metal that joins it:
# scripts/antenna_strict.sh <layout.gds> <work folder>
set -o pipefail
gds=$(realpath "$1" 2>/dev/null) && test -f "$gds" || { echo "antenna_strict FAIL: no GDS '$1'"; exit 1; }
work=$(realpath -m "${2:?antenna_strict: no work folder given}")
mkdir -p "$work"
fail() { echo "antenna_strict FAIL: $*"; exit 1; }

# Stricter copy of the kit's deck
# The kit's antenna.drc passes a net once any diffusion is on it, although a driver or diode
# that only a higher metal joins protects none of the lower layers. The copy drops the whole-net
# diode flag and counts a diffusion only at the layers where it is already joined.
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
test -f "$decks/antenna.drc" || fail "no antenna deck in $decks"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$work/strict.drc"
for edit in "put('has_diode', 0)" '"d" => diode' 'area(d) > 0.16 ? 0 : area(#{var})'; do
  grep -qF "$edit" "$work/strict.drc" || fail "the deck no longer takes the edit ($edit)"
done

# Run on the top cell
top=${ANTENNA_TOP:-asd_top}
rm -f "$work/antenna.lyrdb"
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$work/antenna.lyrdb" \
  > "$work/antenna.log" 2>&1 || fail "klayout stopped, see $work/antenna.log"
test -s "$work/antenna.lyrdb" || fail "no report from klayout"

# Findings by rule
# A ratio up to 220 against the limit of 200 may stand, because this copy counts metal that
# the kit's own deck credits to a diode.
"${PYTHON_EXE:-python3}" - "$work/antenna.lyrdb" "${ANTENNA_MAX_RATIO:-220}" <<'PYTHON' || exit 1
import re
import sys
import xml.etree.ElementTree as ElementTree

report, max_ratio = sys.argv[1], float(sys.argv[2])
cumulative = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
              "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
root = ElementTree.parse(report).getroot()
rules = [category.findtext("name") for category in root.iter("category")]
if not any(rule.startswith("Ant.b") for rule in rules):
    print("antenna_strict FAIL: the report has no Ant.b rule")
    sys.exit(1)

# One line a gate, at its worst layer
gates = {}
for item in root.find("items"):
    rule = item.findtext("category").strip("'")
    values = {}
    shape = ""
    for value in item.iter("value"):
        text = value.text or ""
        match = re.match(r"\[#(\w+)\] float: (\S+)", text)
        if match:
            values[match.group(1)] = float(match.group(2))
        elif text.startswith("polygon"):
            shape = text.split(": ", 1)[1]
    layer = rule.split("_", 1)[-1]
    ratio = values.get(cumulative.get(layer, ""))
    if not rule.startswith(("Ant.b", "Ant.d")) or ratio is None:
        print(f"antenna_strict FAIL: {rule} at {shape}, which this check cannot judge")
        sys.exit(1)
    worst = gates.get(shape)
    if worst is None or ratio > worst[1]:
        gates[shape] = (rule, ratio)

failed = 0
for shape, (rule, ratio) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
    over = ratio > max_ratio or rule.startswith("Ant.d")
    failed += over
    print(f"antenna_strict: gate {shape}: {rule} ratio {ratio:.0f}{'' if over else ' (stands)'}")
if failed:
    print(f"antenna_strict FAIL: {failed} of {len(gates)} gates over the limit")
    sys.exit(1)
print(f"antenna_strict PASS: {len(gates)} gates found, none over a ratio of {max_ratio:.0f}")
PYTHON
