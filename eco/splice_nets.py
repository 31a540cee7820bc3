#!/usr/bin/env python3
"""Put the wiring of the routed nets from a scratch DEF into a patched DEF."""

import argparse
import re
import sys


def net_entries(text):
    """Entries of the NETS section by net name, and the section's span."""
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        raise SystemExit("no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
    return entries, start.end(), end.start()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched")
    parser.add_argument("scratch")
    parser.add_argument("nets", help="file with one changed net a line")
    parser.add_argument("output")
    parser.add_argument("--taps", help="file with a tap net and the net it joins a line")
    arguments = parser.parse_args()

    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    patched = open(arguments.patched).read()
    scratch = open(arguments.scratch).read()
    patched_entries, body_start, body_end = net_entries(patched)
    scratch_entries, _, _ = net_entries(scratch)

    taps = {}
    if arguments.taps:
        for line in open(arguments.taps):
            if line.strip():
                tap, name = line.split()
                taps.setdefault(name, []).append(tap)

    body = patched[body_start:body_end]
    for name, tap_names in taps.items():
        key = name if name in patched_entries else name.replace("[", "\\[").replace("]", "\\]")
        entry = patched_entries[key]
        if "ROUTED" not in entry:
            sys.exit(f"net {name} has no wiring to keep")
        added = ""
        for tap in tap_names:
            if tap not in scratch_entries or "ROUTED" not in scratch_entries[tap]:
                sys.exit(f"tap net {tap} has no wiring in the scratch DEF")
            wiring = scratch_entries[tap][scratch_entries[tap].index("+ ROUTED") + len("+ ROUTED"):]
            added += "\n      NEW" + wiring.rstrip().rstrip(";").rstrip()
        merged = entry.rstrip().rstrip(";").rstrip() + added + " ;"
        body = body.replace(entry, merged, 1)
        print(f"net {name} keeps its wiring and gains {len(tap_names)} branches")

    for name in names:
        if name in taps:
            continue
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in patched_entries else escaped
        if key not in patched_entries or key not in scratch_entries:
            sys.exit(f"net {name} is missing from a DEF")
        if "ROUTED" not in scratch_entries[key]:
            sys.exit(f"net {name} has no wiring in the scratch DEF")
        body = body.replace(patched_entries[key], scratch_entries[key], 1)

    with open(arguments.output, "w") as output:
        output.write(patched[:body_start] + body + patched[body_end:])
    print(f"spliced the wiring of {len(names)} nets")


if __name__ == "__main__":
    main()
