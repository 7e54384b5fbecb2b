#!/bin/bash
# Stricter antenna check of a level's GDS.
# Usage: scripts/strict_antenna.sh GDS TOPCELL OUT_DIR
#
# The kit's antenna deck counts a net as protected when it holds a diode of
# more than 0.16 um2 anywhere, even one that only a higher metal joins, and
# the sign-off command reads no antenna values in the partition's abstract.
# This run takes a copy of the kit's deck, made at run time in OUT_DIR, in
# which a diode counts only for the ratios of the layers that reach it. Every
# marker that the copy writes is listed, and any marker fails the check.
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "strict antenna: FAIL usage: $0 GDS TOPCELL OUT_DIR"
  exit 1
fi
# Paths are made absolute, since KLayout's DRC takes a relative report path
# from the input's folder (run 25's make signoff step failed so, without a
# report).
gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$deck_dir/antenna.drc

for input in "$gds" "$deck"; do
  if [ ! -f "$input" ]; then
    echo "strict antenna: FAIL missing $input"
    exit 1
  fi
done

mkdir -p "$out"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck" > "$out/strict.drc"

# Each of the three edits must have taken, or the copy is the kit's deck.
for edited in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(' "script_dir = '$deck_dir'"; do
  if ! grep -qF "$edited" "$out/strict.drc"; then
    echo "strict antenna: FAIL the deck's copy lacks: $edited"
    exit 1
  fi
done

start=$SECONDS
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    > "$out/antenna.log" 2>&1; then
  tail -5 "$out/antenna.log"
  echo "strict antenna: FAIL klayout stopped"
  exit 1
fi
echo "strict antenna: $top in $((SECONDS - start)) s"

python3 - "$out/antenna.lyrdb" <<'EOF'
import sys
import xml.etree.ElementTree as tree

try:
    root = tree.parse(sys.argv[1]).getroot()
except (OSError, tree.ParseError) as error:
    print(f"strict antenna: FAIL unreadable report: {error}")
    sys.exit(1)
if root.find("categories") is None or root.find("items") is None:
    print("strict antenna: FAIL the report has no categories or items")
    sys.exit(1)
counts = {}
for item in root.find("items"):
    category = (item.findtext("category") or "").strip("'")
    counts[category] = counts.get(category, 0) + 1
for category, count in sorted(counts.items()):
    print(f"strict antenna: {category}: {count} markers")
total = sum(counts.values())
print(f"strict antenna: {total} markers")
print("strict antenna: " + ("PASS" if total == 0 else "FAIL"))
sys.exit(0 if total == 0 else 1)
EOF
