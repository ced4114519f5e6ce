#!/usr/bin/env python3
"""Draw the placed or routed DEF as macros, standard cells and pins, without wires."""

import argparse
import fnmatch
import re

import klayout.db as db
import klayout.lay as lay


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the cells' sizes")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--mark", nargs=2, action="append", default=[], metavar=("PATTERN", "COLOR"),
                        help="instances whose names match PATTERN drawn on top in COLOR, such as spare_* ff9900")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ddu")
    kinds = ["die", "cell", "macro", "pin"] + [pattern for pattern, _ in args.mark]
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}

    # components and pins of the DEF, in its own units
    section = None
    units = 1000.0
    supply = False
    with open(args.def_file) as def_file:
        for line in def_file:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                top.shapes(layers["die"]).insert(db.DBox(numbers[0] / units, numbers[1] / units,
                                                         numbers[2] / units, numbers[3] / units))
            elif text.startswith(("COMPONENTS", "PINS")):
                section = text.split()[0]
            elif text.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                found = re.search(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not found or found.group(2) not in sizes:
                    continue
                name, master = found.group(1), found.group(2)
                width, height = sizes[master]
                if found.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(found.group(3)) / units
                y = int(found.group(4)) / units
                kind = "macro" if height > 1.0 else "cell"
                if master.startswith(("FILLER", "TAPCELL")):
                    continue
                top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
                marked = [pattern for pattern, _ in args.mark if fnmatch.fnmatchcase(name.replace("\\", ""), pattern)]
                if marked:
                    # marked cells are drawn at least 1.5 um wide to be seen at this scale
                    grow = max(0.0, (1.5 - width) / 2)
                    top.shapes(layers[marked[0]]).insert(db.DBox(x - grow, y - 0.5, x + width + grow, y + height + 0.5))
            elif section == "PINS":
                if text.startswith("- "):
                    supply = False
                if "USE POWER" in text or "USE GROUND" in text:
                    supply = True
                found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if found and not supply:
                    pin = (int(found.group(1)) / units, int(found.group(2)) / units)
                    # a pin stub is 0.2 um long, so it is drawn as a 1 um mark to be seen at this scale
                    top.shapes(layers["pin"]).insert(db.DBox(pin[0] - 0.5, pin[1] - 0.5, pin[0] + 0.5, pin[1] + 0.5))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    # the last layer in the list is drawn on top, so the first mark given comes last
    fills = {"pin": 0xff3030, "macro": 0x6abf4b, "cell": 0x5a7fa8, "die": 0xffffff}
    for pattern, color in args.mark:
        fills[pattern] = int(color, 16)
    for kind in kinds[:4] + kinds[:3:-1]:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layers[kind]
        properties.fill_color = fills[kind]
        properties.frame_color = 0x404040 if kind == "die" else fills[kind]
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width()) + 20
    view.save_image(args.image, args.width, height)


if __name__ == "__main__":
    main()
