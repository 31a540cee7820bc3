#!/usr/bin/env python3
"""Generates two bad inputs for the spare check from an ECO level's DEF and spare map."""

import argparse
import csv
import pathlib
import re
import shutil

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = pathlib.Path(args.def_file).read_text()
with open(args.map, newline="") as channel:
    reader = csv.DictReader(channel)
    columns = reader.fieldnames
    rows = list(reader)
if "use" not in columns or "connections" not in columns:
    raise SystemExit(f"{args.map} has no use and connections columns")
used = [row for row in rows if row["connections"].strip()]
if not used:
    raise SystemExit(f"{args.map} lists no used spare")
spare = used[0]
name = spare["instance"]
pin, net = spare["connections"].split()[0].split("=", 1)
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)


def write_map(path, rows):
    with open(path, "w", newline="") as channel:
        writer = csv.DictWriter(channel, fieldnames=columns, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


# One listed pin taken off its net
start = re.search(r"^NETS \d+ ;$", text, re.M)
end = re.search(r"^END NETS$", text, re.M)
if not start or not end:
    raise SystemExit("no NETS section")
nets = text[start.end():end.start()]
nets, found = re.subn(rf"\( {re.escape(name)} {re.escape(pin)} \)[ \t]*", "", nets, count=1)
if not found:
    raise SystemExit(f"{name}/{pin} is on no net in {args.def_file}")
(out / "disconnected.def").write_text(text[:start.end()] + nets + text[end.start():])
write_map(out / "disconnected.csv", rows)
(out / "disconnected.expect").write_text(f"ERROR used: {name}/{pin} is on no net, the map lists {net}\n")
print(f"disconnected.def: {name}/{pin} taken off {net}")

# The same spare still rewired, its use no longer in the map
shutil.copyfile(args.def_file, out / "unlisted.def")
write_map(out / "unlisted.csv", [dict(row, use="", connections="") if row is spare else row for row in rows])
(out / "unlisted.expect").write_text(f"ERROR unlisted: {name} is wired unlike release 1.3 at ")
print(f"unlisted.csv: {name} ({spare['use']}) has no use or connections")
