#!/usr/bin/env python3
"""Fail on any shape of a GDS on a layer above the top routing metal (M7).

The layer numbers come from the LEF/DEF layer map of the kit's KLayout technology file. With --plant,
a copy of the GDS with one box on the lowest layer above the limit is written instead, to show that
the check fails on it.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_numbers(technology):
    """Layer names of the map, each with its GDS layer numbers."""
    text = ElementTree.parse(technology).getroot().findtext("reader-options/lefdef/layer-map") or ""
    numbers = {}
    for name, layer in re.findall(r"'([A-Za-z0-9]+)(?:\.[A-Z]+)? : (\d+)/\d+'", text):
        numbers.setdefault(name, set()).add(int(layer))
    if not numbers:
        sys.exit(f"check_gds_layers: {technology} has no LEF/DEF layer map")
    return numbers


def level(name):
    """Metal level of a metal, and half a level above its metal for a via; None for other layers."""
    match = re.fullmatch(r"([MV])(\d+)", name)
    if not match:
        return None
    return int(match.group(2)) + (0.5 if match.group(1) == "V" else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("--technology", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--top-metal", type=int, default=7)
    parser.add_argument("--plant", metavar="OUT", help="write a copy with one box above the limit to OUT")
    args = parser.parse_args()

    numbers = layer_numbers(args.technology)
    above = {name: layers for name, layers in numbers.items() if level(name) is not None and level(name) > args.top_metal}
    kept = {name: layers for name, layers in numbers.items() if level(name) is not None and level(name) <= args.top_metal}
    if not above:
        sys.exit(f"check_gds_layers: the layer map names no layer above M{args.top_metal}")
    forbidden = {layer: name for name, layers in above.items() for layer in layers}

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"check_gds_layers: cannot read {args.gds}: {error}")
    top = layout.top_cell()

    if args.plant:
        name = min(above, key=level)
        index = layout.layer(min(above[name]), 0)
        box = top.bbox()
        top.shapes(index).insert(db.Box(box.left, box.bottom, box.left + 1000, box.bottom + 1000))
        layout.write(args.plant)
        print(f"check_gds_layers: {args.plant}: {args.gds} with one box on {name} ({min(above[name])}/0)")
        return

    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = db.Region(top.begin_shapes_rec(index)).count() + db.Texts(top.begin_shapes_rec(index)).count()
        if shapes:
            counts[(info.layer, info.datatype)] = shapes

    routing = sum(count for (layer, _), count in counts.items() if any(layer in layers for layers in kept.values()))
    if not routing:
        sys.exit(f"check_gds_layers: FAIL  {args.gds} has no shape on M1 to M{args.top_metal}")

    faults = {key: count for key, count in counts.items() if key[0] in forbidden}
    for (layer, datatype), count in sorted(faults.items()):
        print(f"check_gds_layers: FAIL  {count} shapes on {forbidden[layer]} ({layer}/{datatype})")
    if faults:
        sys.exit(f"check_gds_layers: FAIL  {args.gds} has shapes above M{args.top_metal}")
    print(f"check_gds_layers: pass  {args.gds}: {routing} shapes on M1 to M{args.top_metal} and their vias, "
          f"none on {', '.join(sorted(above, key=level))}")


if __name__ == "__main__":
    main()
