#!/usr/bin/env python3
"""Share of routing tracks used per layer in the top's SRAM band and over the SRAMs.

Reads the routed DEF and the technology and macro LEFs. A track counts as
used over the length that a signal wire, a supply strap or a macro
obstruction takes on it, in the layer's preferred direction. Supply
straps and obstructions block every track whose wire would come closer
than the layer's spacing. Wires of a non-default rule count twice,
because that rule doubles width and spacing. Wrong-way segments and vias
are left out, since they block a track only over their short length.
"""

import argparse
import bisect
import re
import sys


def fail(message):
    print(f"track usage: {message}", file=sys.stderr)
    print("FAIL")
    sys.exit(1)


def read_tech(path, layers):
    directions, widths = {}, {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
            elif name in layers and words[0] == "DIRECTION":
                directions[name] = words[1]
            elif name in layers and words[0] == "WIDTH" and name not in widths:
                widths[name] = float(words[1])
    for layer in layers:
        if layer not in directions or layer not in widths:
            fail(f"no direction or width for {layer} in {path}")
    return directions, widths


def read_macros(paths):
    macros = {}
    for path in paths:
        name = None
        in_obs = False
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "obs": []}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "OBS":
                    in_obs = True
                elif in_obs and words[0] == "END":
                    in_obs = False
                elif in_obs and words[0] == "LAYER":
                    layer = words[1]
                elif in_obs and words[0] == "RECT":
                    box = [float(value) for value in words[1:5]]
                    macros[name]["obs"].append((layer, box))
    return macros


POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


def segments(text):
    """Point-to-point segments of one ROUTED or NEW clause: (x1, y1, x2, y2)."""
    points = []
    for match in POINT.finditer(text):
        x, y = match.group(1), match.group(2)
        last = points[-1] if points else (None, None)
        points.append((int(last[0]) if x == "*" else int(x), int(last[1]) if y == "*" else int(y)))
    return [(a[0], a[1], b[0], b[1]) for a, b in zip(points, points[1:])]


def read_def(path, layers):
    units = None
    die = None
    tracks = {layer: {"X": set(), "Y": set()} for layer in layers}
    components = []
    wires = []
    straps = []
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif words[0] == "TRACKS" and words[-2] in tracks:
                    start, count, step = int(words[2]), int(words[4]), int(words[6])
                    tracks[words[-2]][words[1]].update(range(start, start + count * step, step))
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if match:
                    components.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
            elif section == "NETS":
                weight = 2 if "NONDEFAULTRULE" in text else 1
                for clause in re.split(r"\+\s*ROUTED|\bNEW\b", text)[1:]:
                    words = clause.split()
                    if words and words[0] in layers:
                        for segment in segments(clause.split("RECT")[0]):
                            wires.append((words[0], segment, weight))
            elif section == "SPECIALNETS":
                for clause in re.split(r"\+\s*ROUTED|\bNEW\b", text)[1:]:
                    words = clause.split()
                    if len(words) > 1 and words[0] in layers and words[1].isdigit() and int(words[1]) > 0:
                        for segment in segments(clause):
                            straps.append((words[0], segment, int(words[1])))
    if units is None or die is None:
        fail(f"no UNITS or DIEAREA in {path}")
    for layer in layers:
        if not tracks[layer]["X"] and not tracks[layer]["Y"]:
            fail(f"no tracks for {layer} in {path}")
    return units, die, tracks, components, wires, straps


class Region:
    def __init__(self, name, boxes):
        self.name = name
        self.boxes = boxes


def overlap(low, high, box_low, box_high):
    return max(0, min(high, box_high) - max(low, box_low))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--layers", default="M2 M3 M4 M5 M6 M7")
    parser.add_argument("--sram", default="fakeram7_256x32")
    parser.add_argument("--tile", default="dstx_tile")
    parser.add_argument("--limit", type=float, default=90.0)
    parser.add_argument("--window", type=float, default=30.0)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    layers = arguments.layers.split()
    directions, widths = read_tech(arguments.tech_lef, layers)
    macros = read_macros(arguments.macro_lef)
    units, die, tracks, components, wires, straps = read_def(arguments.def_path, layers)
    for name in (arguments.sram, arguments.tile):
        if name not in macros or macros[name]["size"] is None:
            fail(f"no LEF with the size of {name}")

    # Regions: the band runs from the die's south edge to the tiles' south
    # edge over the full width, and the SRAMs are their own outlines.
    srams = [c for c in components if c[1] == arguments.sram]
    tiles = [c for c in components if c[1] == arguments.tile]
    if not srams or not tiles:
        fail("no SRAM or tile placed in the DEF")
    for component in srams + tiles:
        if component[4] != "N":
            fail(f"{component[0]} is placed {component[4]}; only N is read")
    width, height = macros[arguments.sram]["size"]
    sram_boxes = [(x, y, x + round(width * units), y + round(height * units)) for _, _, x, y, _ in srams]
    band_top = min(y for _, _, _, y, _ in tiles)
    regions = [Region("band", [(die[0], die[1], die[2], band_top)]), Region("over the SRAMs", sram_boxes)]

    # Blockages: straps and macro obstructions, as (layer, box, spacing to keep)
    blockages = []
    for layer, (x1, y1, x2, y2), strap_width in straps:
        half = strap_width // 2
        blockages.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
    for _, _, x, y, _ in srams:
        for layer, box in macros[arguments.sram]["obs"]:
            if layer in layers:
                blockages.append((layer, (x + round(box[0] * units), y + round(box[1] * units),
                                          x + round(box[2] * units), y + round(box[3] * units))))

    wires_by_layer = {layer: [] for layer in layers}
    for layer, segment, weight in wires:
        wires_by_layer[layer].append((segment, weight))
    blockages_by_layer = {layer: [] for layer in layers}
    for layer, box in blockages:
        blockages_by_layer[layer].append(box)

    def usage(layer, boxes):
        horizontal = directions[layer] == "HORIZONTAL"
        positions = sorted(tracks[layer]["Y" if horizontal else "X"])
        wire_width = round(widths[layer] * units)
        pitch = positions[1] - positions[0] if len(positions) > 1 else wire_width * 2
        spacing = pitch - wire_width
        capacity = 0
        used = 0
        for bx1, by1, bx2, by2 in boxes:
            across_low, across_high = (by1, by2) if horizontal else (bx1, bx2)
            along_low, along_high = (bx1, bx2) if horizontal else (by1, by2)
            low = bisect.bisect_left(positions, across_low)
            high = bisect.bisect_left(positions, across_high)
            capacity += (high - low) * (along_high - along_low)

            for (x1, y1, x2, y2), weight in wires_by_layer[layer]:
                if horizontal and y1 == y2 and across_low <= y1 < across_high:
                    used += weight * overlap(min(x1, x2), max(x1, x2), along_low, along_high)
                elif not horizontal and x1 == x2 and across_low <= x1 < across_high:
                    used += weight * overlap(min(y1, y2), max(y1, y2), along_low, along_high)

            for x1, y1, x2, y2 in blockages_by_layer[layer]:
                block_low, block_high = (y1, y2) if horizontal else (x1, x2)
                length = overlap(x1, x2, along_low, along_high) if horizontal else overlap(y1, y2, along_low, along_high)
                if length == 0:
                    continue
                reach_low = max(block_low - spacing - wire_width // 2, across_low)
                reach_high = min(block_high + spacing + wire_width // 2, across_high)
                if reach_high <= reach_low:
                    continue
                count = bisect.bisect_left(positions, reach_high) - bisect.bisect_right(positions, reach_low)
                used += max(count, 0) * length
        return capacity, used

    rows = []
    worst = ("", "", 0.0)
    for region in regions:
        for layer in layers:
            capacity, used = usage(layer, region.boxes)
            if capacity == 0:
                fail(f"{layer} has no track in the {region.name}")
            share = min(100.0, 100.0 * used / capacity)
            rows.append((region.name, layer, directions[layer].lower(), capacity / units, used / units, share))
            if region.name == "band" and share > worst[2]:
                worst = (region.name, layer, share)

    # Windows of the band, so that a local crowd shows beside the averages
    step = round(arguments.window * units)
    windows = {}
    for layer in layers:
        shares = []
        for left in range(die[0], die[2], step):
            capacity, used = usage(layer, [(left, die[1], min(left + step, die[2]), band_top)])
            if capacity > 0:
                shares.append((min(100.0, 100.0 * used / capacity), left / units))
        windows[layer] = max(shares)

    with open(arguments.report, "w") as report:
        def line(text):
            report.write(text + "\n")
            print(text)

        line(f"Track usage of {arguments.def_path}")
        line(f"  band: die's south edge to the tiles' south edge at {band_top / units:.3f} um, full width")
        line(f"  over the SRAMs: {len(sram_boxes)} outlines of {width:.3f} x {height:.3f} um")
        line(f"{'region':16s} {'layer':5s} {'direction':10s} {'track um':>12s} {'used um':>12s} {'used %':>7s} {'free %':>7s}")
        for name, layer, direction, capacity, used, share in rows:
            line(f"{name:16s} {layer:5s} {direction:10s} {capacity:12.0f} {used:12.0f} {share:7.1f} {100 - share:7.1f}")
        line(f"Most used window of {arguments.window:.0f} um across the band, by layer")
        for layer in layers:
            share, left = windows[layer]
            line(f"  {layer:5s} {share:5.1f}% used, {100 - share:5.1f}% free, at x = {left:.0f} um")
        over = [row for row in rows if row[0] == "band" and row[5] > arguments.limit]
        verdict = "FAIL" if over else "PASS"
        line(f"{verdict} most used in the band: {worst[1]} at {worst[2]:.1f}%; "
             f"{len(over)} layer(s) of the band over {arguments.limit:.0f}%")
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
