#!/usr/bin/env python3
"""Compare the cells of two DEFs: every one of the same master, place, orientation and status."""

import argparse
import re
import sys


def components(path):
    text = open(path).read()
    start = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end:
        sys.exit(f"{path}: no COMPONENTS section")
    cells = {}
    for entry in re.findall(r"^\s*- .*?;\s*$", text[start.end():end.start()], re.M | re.S):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            sys.exit(f"{path}: no place in '{' '.join(words[:3])}'")
        cells[words[1]] = (words[2],) + place.groups()
    if len(cells) != int(start.group(1)):
        sys.exit(f"{path}: {len(cells)} components read, the section gives {start.group(1)}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the ECO's layout")
    arguments = parser.parse_args()

    start = components(arguments.start)
    final = components(arguments.final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    changed = sorted(name for name in set(start) & set(final) if start[name] != final[name])
    for name in added[:10]:
        print(f"added   {name} {final[name]}")
    for name in removed[:10]:
        print(f"removed {name} {start[name]}")
    for name in changed[:10]:
        print(f"changed {name} {start[name]} -> {final[name]}")
    verdict = "PASS" if not (added or removed or changed) else "FAIL"
    print(f"{verdict}: {len(final)} cells, {len(added)} added, {len(removed)} removed, "
          f"{len(changed)} with another master, place, orientation or status")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
