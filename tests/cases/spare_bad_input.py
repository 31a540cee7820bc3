#!/usr/bin/env python3
"""Generates two bad inputs for the spare check from a placed level's DEF.

moved.def has one spare NAND moved east by a few sites, and untied.def
has one input of the same NAND taken off its group's tie net. Beside each
goes a .expect file with the start of the error line that the check must
print for it.
"""

import argparse
import csv
import pathlib
import re


def section(text, name):
    start = re.search(rf"^{name} \d+ ;$", text, re.M)
    end = re.search(rf"^END {name}$", text, re.M)
    if not start or not end:
        raise SystemExit(f"no {name} section")
    return start.end(), end.start()


def entry(text, begin, end, pattern):
    """Span of the first statement ('- ... ;') in text[begin:end] that matches pattern."""
    for match in re.finditer(r"^\s*- .*?;\s*$", text[begin:end], re.M | re.S):
        if re.search(pattern, match.group(0), re.S):
            return begin + match.start(), begin + match.end()
    raise SystemExit(f"no statement matches {pattern}")


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--sites", type=int, default=3)
args = parser.parse_args()

text = pathlib.Path(args.def_file).read_text()
with open(args.map, newline="") as channel:
    rows = list(csv.DictReader(channel))
spare = next(row for row in rows if row["function"].rstrip("0123456789") == "nand")
name = spare["instance"]
tie = f"spare_g{spare['group']}_tie"
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# Moved by a few sites
step = int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+)", text, re.M).group(1))
begin, end = section(text, "COMPONENTS")
begin, end = entry(text, begin, end, rf"^\s*- {re.escape(name)} ")
moved = re.sub(r"(\+ (?:FIXED|PLACED|COVER) \( )(-?\d+)",
               lambda match: f"{match.group(1)}{int(match.group(2)) + args.sites * step}",
               text[begin:end], count=1)
(out / "moved.def").write_text(text[:begin] + moved + text[end:])
(out / "moved.expect").write_text(f"ERROR site: {name} at (\n")
print(f"moved.def: {name} moved {args.sites} sites east")

# One input off its tie
begin, end = section(text, "NETS")
begin, end = entry(text, begin, end, rf"\( {re.escape(tie)} .*\( {re.escape(name)} |\( {re.escape(name)} .*\( {re.escape(tie)} ")
pin = re.search(rf"\( {re.escape(name)} (\S+) \)", text[begin:end]).group(1)
untied = re.sub(rf"\( {re.escape(name)} {re.escape(pin)} \)\s*", "", text[begin:end], count=1)
(out / "untied.def").write_text(text[:begin] + untied + text[end:])
(out / "untied.expect").write_text(f"ERROR tie: {name}/{pin} is on no net\n")
print(f"untied.def: {name}/{pin} taken off the tie net of {tie}")
