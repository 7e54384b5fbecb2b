#!/bin/bash
# flow/antenna_markers.py: the gates that the stricter antenna step marks,
# with the wiring that leads from each to its pin.
# - A layout of two gates: gate A's poly joins Metal1 by a contact, then
#   Metal2 by a Via1; gate B's poly has a contact and Metal1 of its own.
#   Markers: gate A on Ant.b_Metal3 and Ant.b_Metal4 (one gate, lowest layer
#   Metal3, ratio 216.5), gate B on Ant.b_Metal2 (ratio 201).
#   Expected: two gate lines, A's with its Metal1 and Metal2 shapes and none
#   of B's, B's with its Metal1 only. A report without markers gives none.
# - A marker in another cell, a marker over no poly, a report without items
#   and a rule that the deck does not have fail.
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/unit/antenna_markers
rm -rf "$out"
mkdir -p "$out"
status=0

# LAYOUT (um): GatPoly 5/0, Cont 6/0, Metal1 8/0, Via1 19/0, Metal2 10/0.
cat > "$out/tiny.py" <<'PY'
import pya
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tiny")
other = layout.create_cell("other")
def box(cell, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(layer, 0)).insert(pya.DBox(x0, y0, x1, y1))
# gate A
box(top, 5, 10.0, 10.0, 10.13, 12.0)
box(top, 5, 10.0, 12.0, 10.4, 12.4)
box(top, 6, 10.1, 12.1, 10.26, 12.26)
box(top, 8, 10.0, 12.0, 10.5, 12.5)
box(top, 19, 10.2, 12.2, 10.39, 12.39)
box(top, 10, 10.1, 12.1, 30.0, 12.3)
# gate B, 5 um away, not joined to A
box(top, 5, 15.0, 10.0, 15.13, 12.0)
box(top, 5, 15.0, 12.0, 15.4, 12.4)
box(top, 6, 15.1, 12.1, 15.26, 12.26)
box(top, 8, 15.0, 12.0, 15.5, 13.5)
top.insert(pya.DCellInstArray(other.cell_index(), pya.DTrans(100.0, 100.0)))
box(other, 8, 0.0, 0.0, 1.0, 1.0)
layout.write(gds)
PY
klayout -b -r "$out/tiny.py" -rd gds="$out/tiny.gds"

# report(FILE, ITEMS...): each item is "category|cell|polygon|ratio".
report() {
  local file=$1
  shift
  {
    echo '<?xml version="1.0" encoding="utf-8"?>'
    echo '<report-database><top-cell>tiny</top-cell><categories>'
    echo '<category><name>Ant.b_Metal3</name></category></categories><cells/><items>'
    for item in "$@"; do
      IFS='|' read -r category cell polygon ratio <<< "$item"
      echo "<item><category>'$category'</category><cell>$cell</cell><values>"
      echo "<value>polygon: $polygon</value><value>[#sum_m1_m3] float: $ratio</value>"
      echo "</values></item>"
    done
    echo '</items></report-database>'
  } > "$file"
}

gate_a='(10,10;10,12;10.13,12;10.13,10)'
gate_b='(15,10;15,12;15.13,12;15.13,10)'
report "$out/good.lyrdb" "Ant.b_Metal3|tiny|$gate_a|216.5" "Ant.b_Metal4|tiny|$gate_a|216.5" "Ant.b_Metal2|tiny|$gate_b|201"

run() {
  klayout -b -r flow/antenna_markers.py -rd gds="$out/tiny.gds" -rd top=tiny -rd report="$1" -rd out="$2"
}

if run "$out/good.lyrdb" "$out/good.txt" > "$out/good.log" 2>&1; then
  cat "$out/good.log"
  python3 - "$out/good.txt" <<'PY' || status=1
import sys
lines = [line.split() for line in open(sys.argv[1]) if not line.startswith("#")]
gates = {line[1]: line for line in lines if line[0] == "gate"}
shapes = {}
for line in lines:
    if line[0] == "shape":
        shapes.setdefault(line[1], []).append((line[2], *map(float, line[3:])))
wrong = []
if len(gates) != 2:
    wrong.append(f"{len(gates)} gates, not 2")
by_x = {round(float(gate[4])): gate for gate in gates.values()}
a, b = by_x.get(10), by_x.get(15)
if not a or a[2] != "Metal3" or a[3] != "216.5":
    wrong.append(f"gate A: {a}")
if not b or b[2] != "Metal2" or b[3] != "201.0":
    wrong.append(f"gate B: {b}")
if a and b:
    a_shapes, b_shapes = shapes.get(a[1], []), shapes.get(b[1], [])
    if not any(s[0] == "Metal2" and s[3] == 30.0 for s in a_shapes):
        wrong.append(f"gate A lacks its Metal2 wire: {a_shapes}")
    if any(s[1] >= 14.0 for s in a_shapes):
        wrong.append(f"gate A holds gate B's shapes: {a_shapes}")
    if [s[0] for s in b_shapes] != ["Metal1"] or b_shapes[0][1:] != (15.0, 12.0, 15.5, 13.5):
        wrong.append(f"gate B's shapes: {b_shapes}")
for message in wrong:
    print(f"FAIL {message}")
sys.exit(1 if wrong else 0)
PY
else
  cat "$out/good.log"
  echo "FAIL the good report was refused"
  status=1
fi

# A report without markers, as on a clean layout, gives no gate.
report "$out/no_items.lyrdb"
if run "$out/no_items.lyrdb" "$out/no_items.txt" > "$out/no_items.log" 2>&1 && ! grep -q "^gate" "$out/no_items.txt"; then
  echo "no markers: $(tail -1 "$out/no_items.log")"
else
  echo "FAIL a report without markers"
  status=1
fi

# BAD INPUTS
report "$out/other_cell.lyrdb" "Ant.b_Metal3|other|$gate_a|216.5"
report "$out/no_poly.lyrdb" "Ant.b_Metal3|tiny|(50,50;50,51;51,51;51,50)|216.5"
printf '<?xml version="1.0" encoding="utf-8"?>\n<report-database><categories/></report-database>\n' > "$out/no_items_section.lyrdb"
report "$out/unknown_rule.lyrdb" "Ant.z_Metal9|tiny|$gate_a|216.5"
for bad in other_cell no_poly no_items_section unknown_rule; do
  if run "$out/$bad.lyrdb" "$out/$bad.txt" > "$out/$bad.log" 2>&1; then
    echo "FAIL $bad was accepted"
    status=1
  elif ! grep -q "^antenna markers: FAIL" "$out/$bad.log"; then
    echo "FAIL $bad stopped without its reason"
    status=1
  else
    echo "$bad: $(grep '^antenna markers: FAIL' "$out/$bad.log")"
  fi
done

[ "$status" -eq 0 ] && echo "antenna markers: PASS" || echo "antenna markers: FAIL"
exit "$status"
