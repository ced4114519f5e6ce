#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the kit's layouts of its cells."""

import argparse
import collections
import os
import re
import sys
import tempfile
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_map(technology):
    text = ElementTree.parse(technology).getroot().findtext("reader-options/lefdef/layer-map") or ""
    entries = re.findall(r"'([^']+)'", text)
    if not entries:
        sys.exit(f"gds: {technology} has no LEF/DEF layer map")
    return db.LayerMap.from_string("\n".join(entries))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--technology", required=True, help="KLayout technology file whose LEF/DEF layer map is used")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files with the layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression for cells that may have no layout")
    args = parser.parse_args()

    # the LEF files are named in full: those of the .lyt count from the DEF's folder, and a GDS
    # streamed without them loses its vias with only a warning
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.layer_map = layer_map(args.technology)
    config.create_other_layers = True
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 0
    config.macro_layout_files = [os.path.abspath(path) for path in args.cells]
    config.produce_cell_outlines = False

    # the reader only warns, on standard output, of what it drops, so its messages are caught and any
    # about vias or LEF views stop the merge
    layout = db.Layout()
    with tempfile.TemporaryFile(mode="w+") as messages:
        sys.stdout.flush()
        saved = os.dup(1)
        os.dup2(messages.fileno(), 1)
        try:
            layout.read(args.def_file, options)
        finally:
            os.dup2(saved, 1)
            os.close(saved)
        messages.seek(0)
        warnings = collections.Counter(re.sub(r" \(line=.*", "", line.strip()) for line in messages if line.strip())
    for message, count in warnings.most_common():
        print(f"gds: reader: {count} x {message}")
    fatal = [message for message in warnings if re.search(r"via|LEF|macro|Unknown|Cannot", message, re.IGNORECASE)]
    if fatal:
        sys.exit(f"gds: the DEF was read with {len(fatal)} kinds of faults, such as: {fatal[0]}")
    top = layout.top_cell()

    # every placed cell has its layout, macros with no GDS aside
    empty = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()})
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    refused = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    if refused:
        sys.exit(f"gds: {len(refused)} cells have no layout: {', '.join(refused[:10])}")

    # wires and vias of the routing made it across (M2, V1 and V2 of the layer map)
    missing = []
    for layer, datatype in ((20, 0), (21, 0), (25, 0)):
        index = layout.find_layer(layer, datatype)
        if index is None or top.begin_shapes_rec(index).at_end():
            missing.append(f"{layer}/{datatype}")
    if missing:
        sys.exit(f"gds: no shapes on layers {', '.join(missing)}: the routing or its vias were lost")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.gds_file, save)
    print(f"gds: {args.gds_file}: top {top.name}, {len(list(top.each_child_cell()))} cells, "
          f"{len(empty)} without layout ({', '.join(empty) or 'none'})")


if __name__ == "__main__":
    main()
