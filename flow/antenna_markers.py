# Gates that the stricter antenna step marks in a level's GDS, and the pins
# that lead to them, for the strict antenna ECO (flow/eco_strict_antenna.tcl).
#
# Run as: klayout -b -r flow/antenna_markers.py -rd gds=GDS -rd top=TOP
#             -rd report=LYRDB -rd out=MARKERS
#
# The report is the one that scripts/strict_antenna.sh writes. Each marker is
# a gate's poly shape; a gate over the ratio on several layers has a marker
# for each. The shapes are joined into gates by their wiring: from each
# marked poly shape the wiring is followed through contacts, Metal1, Via1 and
# Metal2 within WINDOW_UM of the marker, which reaches the pin of the cell or
# SRAM that holds the gate. Each gate is written with its lowest layer over
# the ratio and the Metal1 and Metal2 shapes of its wiring, which the ECO
# matches against the pins of the database:
#
#   gate ID LAYER RATIO X0 Y0 X1 Y1
#   shape ID LAYER X0 Y0 X1 Y1
#
# in um, in the top cell's coordinates. Any marker that cannot be read, or
# that lies in another cell than the top, fails the run.
import re
import sys
import xml.etree.ElementTree as tree

import pya

WINDOW_UM = 80.0

# The kit's layers (GDS layer, datatype) that join a gate to its pin.
LAYERS = [
    ("GatPoly", 5, 0),
    ("Cont", 6, 0),
    ("Metal1", 8, 0),
    ("Via1", 19, 0),
    ("Metal2", 10, 0),
]

# The deck's rules in the order of the layers that they count up to.
LAYER_ORDER = ["GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3",
               "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def fail(message):
    print(f"antenna markers: FAIL {message}")
    sys.exit(1)


def rule_layer(category):
    """The layer that a rule of the deck counts up to."""
    if category == "Ant.a":
        return "GatPoly"
    if category == "Ant.c":
        return "Cont"
    match = re.fullmatch(r"Ant\.[bdef]_(\w+)", category)
    if not match or match.group(1) not in LAYER_ORDER:
        fail(f"unknown rule {category}")
    return match.group(1)


def read_markers(path, top):
    try:
        root = tree.parse(path).getroot()
    except (OSError, tree.ParseError) as error:
        fail(f"unreadable report: {error}")
    if root.find("categories") is None or root.find("items") is None:
        fail("the report has no categories or items")
    markers = []
    for item in root.find("items"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "").strip("'")
        if cell != top:
            fail(f"a marker of {category} lies in cell {cell}, not in {top}")
        values = item.find("values")
        polygon = None
        ratio = 0.0
        for value in values if values is not None else []:
            text = value.text or ""
            if text.startswith("polygon: "):
                polygon = pya.DPolygon.from_s(text[len("polygon: "):])
            match = re.fullmatch(r"\[#sum_m1_\w+\] float: ([\d.eE+-]+)", text)
            if match:
                ratio = max(ratio, float(match.group(1)))
        if polygon is None:
            fail(f"a marker of {category} has no polygon")
        markers.append((rule_layer(category), ratio, polygon))
    return markers


def main():
    for name in ("gds", "top", "report", "out"):
        if name not in globals():
            fail(f"missing -rd {name}")
    markers = read_markers(report, top)

    layout = pya.Layout()
    layout.read(gds)
    cells = [cell for cell in layout.each_cell() if cell.name == top]
    if not cells:
        fail(f"no cell {top} in {gds}")
    top_cell = cells[0]
    dbu = layout.dbu
    indexes = {}
    for name, number, datatype in LAYERS:
        index = layout.find_layer(number, datatype)
        if index is None:
            fail(f"no layer {name} ({number}/{datatype}) in {gds}")
        indexes[name] = index

    # Markers of one poly shape on several rules are one entry.
    shapes = {}
    for layer, ratio, polygon in markers:
        key = polygon.to_s()
        lowest, worst, _ = shapes.get(key, (layer, 0.0, polygon))
        if LAYER_ORDER.index(layer) < LAYER_ORDER.index(lowest):
            lowest = layer
        shapes[key] = (lowest, max(worst, ratio), polygon)

    gates = []
    for lowest, ratio, polygon in shapes.values():
        seed = polygon.to_itype(dbu)
        window = seed.bbox().enlarged(int(WINDOW_UM / dbu), int(WINDOW_UM / dbu))
        regions = {}
        for name, _, _ in LAYERS:
            shapes_in = pya.Region(top_cell.begin_shapes_rec_touching(indexes[name], window))
            regions[name] = (shapes_in & pya.Region(window)).merged()
        joined = {name: pya.Region() for name, _, _ in LAYERS}
        joined["GatPoly"] = regions["GatPoly"].interacting(pya.Region(seed))
        if joined["GatPoly"].is_empty():
            fail(f"no poly under the marker {polygon}")
        changed = True
        while changed:
            changed = False
            for position, (name, _, _) in enumerate(LAYERS):
                neighbours = pya.Region()
                if position > 0:
                    neighbours += joined[LAYERS[position - 1][0]]
                if position + 1 < len(LAYERS):
                    neighbours += joined[LAYERS[position + 1][0]]
                grown = (joined[name] + regions[name].interacting(neighbours)).merged()
                if grown.area() != joined[name].area():
                    joined[name] = grown
                    changed = True
        # The wiring goes out as rectangles that cover it exactly.
        pins = [(name, box.bbox()) for name in ("Metal1", "Metal2") for box in
                joined[name].decompose_trapezoids_to_region().each()]
        if not pins:
            fail(f"the gate under {polygon} reaches no Metal1 or Metal2 within {WINDOW_UM} um")
        # Shapes of one gate's wiring join the marked poly shapes of one net.
        for gate in gates:
            if any(name == other_name and box.overlaps(other_box)
                   for name, box in pins for other_name, other_box in gate["pins"]):
                gate["polygons"].append(polygon)
                if LAYER_ORDER.index(lowest) < LAYER_ORDER.index(gate["lowest"]):
                    gate["lowest"] = lowest
                gate["ratio"] = max(gate["ratio"], ratio)
                break
        else:
            gates.append({"lowest": lowest, "ratio": ratio, "polygons": [polygon], "pins": pins})

    with open(out, "w") as file:
        file.write(f"# Generated by flow/antenna_markers.py from {report}\n")
        for number, gate in enumerate(gates):
            box = pya.DBox()
            for polygon in gate["polygons"]:
                box += polygon.bbox()
            file.write(f"gate {number} {gate['lowest']} {gate['ratio']:.1f} "
                       f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
            for name, pin_box in gate["pins"]:
                shape = pin_box.to_dtype(dbu)
                file.write(f"shape {number} {name} {shape.left:.3f} {shape.bottom:.3f} "
                           f"{shape.right:.3f} {shape.top:.3f}\n")
    print(f"antenna markers: {len(markers)} markers, {len(shapes)} poly shapes, {len(gates)} gates")


main()
