#!/usr/bin/env python3
"""List the GDS layers on which two layouts differ, by an XOR of each layer over the whole flattened top cell."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--names", help="KLayout layer properties file that names the layers")
    arguments = parser.parse_args()

    names = {}
    if arguments.names:
        for number, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(.*?)</name>", open(arguments.names).read()):
            names[(int(number), int(datatype))] = name.strip()

    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    tops = [layout.top_cell() for layout in layouts]
    if tops[0].name != tops[1].name:
        sys.exit(f"top cells differ: {tops[0].name}, {tops[1].name}")

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    changed = 0
    for layer, datatype in sorted(keys):
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(layer, datatype)
            region = db.Region()
            if index is not None:
                region = db.Region(top.begin_shapes_rec(index))
            region.merged_semantics = True
            region.threads = arguments.threads
            regions.append(region)
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu * layouts[0].dbu
        count = difference.count()
        if count:
            changed += 1
        name = names.get((layer, datatype), "")
        print(f"{layer}/{datatype} {name}: {'changed' if count else 'same'}, {count} polygons, {area:.4f} um2 of XOR")
    print(f"{changed} of {len(keys)} layers changed")


if __name__ == "__main__":
    main()
