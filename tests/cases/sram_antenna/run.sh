#!/bin/bash
# flow/sram_antenna.py: the run-time copies of the SRAM LEFs.
# - In each copy only ANTENNAGATEAREA values differ from the kit's LEF, one for
#   each pin that lists one, each scaled by (1 - ANTENNAMAXAREACAR / 200).
# - RM_IHPSG13_2P_256x32_c2_bm_bist's B_ADDR[7] (gate 0.20085 um2, the macro's
#   own ratio 82.440129) comes out at 0.11806 um2.
# - A pin whose own ratio reaches 200, and a file without pins, fail.
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/unit/sram_antenna
rm -rf "$out"
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef
status=0

for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
  python3 flow/sram_antenna.py "$kit/$macro.lef" "$out/$macro.lef"
  python3 - "$kit/$macro.lef" "$out/$macro.lef" <<'PY' || status=1
import re
import sys

kit = open(sys.argv[1]).read().splitlines()
copy = open(sys.argv[2]).read().splitlines()
if not copy[0].startswith("# Generated at run time by flow/sram_antenna.py"):
    print(f"FAIL {sys.argv[2]}: no generator header")
    sys.exit(1)
copy = copy[2:]
if len(kit) != len(copy):
    print(f"FAIL {sys.argv[2]}: {len(copy)} lines against the kit's {len(kit)}")
    sys.exit(1)
pin = None
ratio = {}
gates = {}
for old, new in zip(kit, copy):
    found = re.match(r"\s*PIN (\S+)", old)
    if found:
        pin = found.group(1)
    car = re.search(r"ANTENNAMAXAREACAR ([\d.]+)", old)
    if car:
        ratio[pin] = max(ratio.get(pin, 0.0), float(car.group(1)))
    if old == new:
        continue
    a = re.match(r"(\s*ANTENNAGATEAREA )([\d.]+)( LAYER \S+ ;)$", old)
    b = re.match(r"(\s*ANTENNAGATEAREA )([\d.]+)( LAYER \S+ ;)$", new)
    if not a or not b or a.group(1) != b.group(1) or a.group(3) != b.group(3):
        print(f"FAIL {sys.argv[2]}: a line other than a gate area differs: {new.strip()}")
        sys.exit(1)
    gates[pin] = (float(a.group(2)), float(b.group(2)))
wrong = 0
for name, (old, new) in gates.items():
    want = old * (1 - ratio[name] / 200)
    if abs(new - want) > 1e-5:
        print(f"FAIL {sys.argv[2]}: {name} {new} against {want:.5f}")
        wrong += 1
missing = [name for name in ratio if name not in gates]
if missing:
    print(f"FAIL {sys.argv[2]}: pins with a ratio left unscaled: {missing[:5]}")
    wrong += 1
print(f"{sys.argv[2]}: {len(gates)} gate areas scaled, {wrong} wrong")
sys.exit(1 if wrong or not gates else 0)
PY
done

line=$(awk '/PIN B_ADDR\[7\]/,/END B_ADDR\[7\]/' "$out/RM_IHPSG13_2P_256x32_c2_bm_bist.lef" | grep ANTENNAGATEAREA)
if [[ "$line" != *"ANTENNAGATEAREA 0.11806 LAYER Metal2 ;"* ]]; then
  echo "FAIL B_ADDR[7]: $line"
  status=1
fi

# BAD INPUTS
sed 's/ANTENNAMAXAREACAR 82.440129/ANTENNAMAXAREACAR 200.5/' "$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.lef" > "$out/bad_ratio.lef"
if python3 flow/sram_antenna.py "$out/bad_ratio.lef" "$out/bad_ratio_copy.lef"; then
  echo "FAIL a pin whose own ratio is over 200 was accepted"
  status=1
fi
printf 'VERSION 5.8 ;\nEND LIBRARY\n' > "$out/no_pins.lef"
if python3 flow/sram_antenna.py "$out/no_pins.lef" "$out/no_pins_copy.lef"; then
  echo "FAIL a LEF without pins was accepted"
  status=1
fi

[ "$status" -eq 0 ] && echo "sram antenna: PASS" || echo "sram antenna: FAIL"
exit "$status"
