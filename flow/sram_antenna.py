#!/usr/bin/env python3
"""Run-time copy of an SRAM's LEF whose input gate areas count the macro's
own wiring.

Usage: flow/sram_antenna.py KIT_LEF OUT_LEF

The kit's SRAM LEFs give each input pin its gate area (ANTENNAGATEAREA), the
metal inside the macro on that pin (ANTENNAPARTIALMETALAREA) and the ratio
that this metal already makes (ANTENNAMAXAREACAR). OpenROAD's antenna checker
reads the gate area but not the macro's own metal, so a net into an SRAM
address pin, whose own metal already makes a ratio of up to 82, passed the
flow's checker at 190 while the kit's deck, which reads the macro's layout,
counts it above the limit of 200.

The copy scales each such pin's gate area by (1 - CAR / 200), with CAR the
largest ANTENNAMAXAREACAR that the pin lists. For a net whose only gate is
that pin, the flow's ratio limit of 200 on its own wiring then equals the
deck's limit on its wiring and the macro's together; a net with other gates
as well is held tighter than the deck holds it. Nothing else in the LEF
changes. The copy is written into the build folder and never committed.
"""
import re
import sys

LIMIT = 200.0


def fail(message):
    print(f"sram antenna: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail(f"usage: {sys.argv[0]} KIT_LEF OUT_LEF")
    source, target = sys.argv[1], sys.argv[2]
    try:
        with open(source) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read {source}: {error}")

    pins = 0
    scaled = 0
    smallest = 1.0

    def scale_pin(match):
        nonlocal pins, scaled, smallest
        block = match.group(0)
        ratios = [float(value) for value in re.findall(r"ANTENNAMAXAREACAR\s+([\d.]+)\s+LAYER", block)]
        gates = re.findall(r"ANTENNAGATEAREA\s+([\d.]+)\s+LAYER", block)
        if not gates:
            return block
        pins += 1
        if not ratios:
            return block
        factor = 1.0 - max(ratios) / LIMIT
        if factor <= 0.0:
            fail(f"pin {match.group(1)}: the macro's own ratio {max(ratios)} reaches the limit")
        scaled += 1
        smallest = min(smallest, factor)
        return re.sub(r"(ANTENNAGATEAREA\s+)([\d.]+)(\s+LAYER)",
                      lambda gate: f"{gate.group(1)}{float(gate.group(2)) * factor:.5f}{gate.group(3)}", block)

    copy = re.sub(r"^\s*PIN (\S+)\n.*?^\s*END \1(?=\s)", scale_pin, text, flags=re.S | re.M)
    if pins == 0:
        fail(f"no pin with a gate area in {source}")
    header = (f"# Generated at run time by flow/sram_antenna.py from {source}: each input\n"
              f"# pin's gate area is scaled by (1 - ANTENNAMAXAREACAR / {LIMIT:.0f}).\n")
    with open(target, "w") as file:
        file.write(header + copy)
    print(f"sram antenna: {target}: {scaled} of {pins} pins with gate area scaled, "
          f"by {smallest:.3f} at least")


if __name__ == "__main__":
    main()
