#!/usr/bin/env python3
"""Copy a DEF with one top pin moved by one routing track along its edge."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="source", required=True, help="DEF to copy")
    parser.add_argument("--out", required=True, help="DEF to write")
    parser.add_argument("--pin", default="ser_data[0]", help="pin to move")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.readlines()

    die = None
    tracks = {}
    start = None
    for number, line in enumerate(lines):
        if line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        match = re.match(r"TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;", line)
        if match:
            tracks.setdefault((match.group(3), match.group(1)), int(match.group(2)))
        if re.match(rf"\s*- {re.escape(arguments.pin)} ", line):
            start = number
            break
    if die is None or start is None:
        sys.exit(f"pin_moved: no DIEAREA or no pin {arguments.pin} in {arguments.source}")

    # The pin's first layer and its placement line
    layer = None
    for number in range(start, len(lines)):
        found = re.search(r"\+ LAYER (\S+)", lines[number])
        if found and layer is None:
            layer = found.group(1)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", lines[number])
        if placed:
            break
        if number > start and re.match(r"\s*- ", lines[number]):
            placed = None
            break
    if layer is None or placed is None:
        sys.exit(f"pin_moved: pin {arguments.pin} has no layer or placement")

    # A pin on the south or north edge moves east by one vertical track,
    # one on the west or east edge moves north by one horizontal track.
    x, y = int(placed.group(2)), int(placed.group(3))
    on_south_or_north = y - die[1] < 1000 or die[3] - y < 1000
    axis = "X" if on_south_or_north else "Y"
    if (layer, axis) not in tracks:
        sys.exit(f"pin_moved: no TRACKS {axis} line for {layer}")
    pitch = tracks[(layer, axis)]
    moved_x, moved_y = (x + pitch, y) if axis == "X" else (x, y + pitch)
    old = placed.group(0)
    new = f"+ {placed.group(1)} ( {moved_x} {moved_y} ) {placed.group(4)}"
    lines[number] = lines[number].replace(old, new, 1)

    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
    print(f"pin_moved: {arguments.pin} on {layer} moved from ({x}, {y}) to ({moved_x}, {moved_y}),"
          f" one {layer} track of {pitch} DEF units")


if __name__ == "__main__":
    main()
