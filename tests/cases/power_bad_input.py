#!/usr/bin/env python3
"""Generates bad copies of a sign-off run folder for the power breakdown.

Each case is a folder with the files that the breakdown reads, one of
them spoiled, and a .expect file beside it with a piece of the error
line that the breakdown must print for it:

missing_row   the row of one small cell removed from power/instances.tsv,
              too little power for the sum alone to notice
unparsed      one power value replaced by text that is not a number
scaled        the costliest cell's internal and total power raised tenfold,
              so that the groups no longer sum to the report's power_mw
"""

import argparse
import pathlib
import shutil

FILES = ("report.json", "power/instances.tsv", "activity/activity.tcl", "layout/final.v")

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--run", required=True, help="sign-off run folder")
parser.add_argument("--out", required=True)
args = parser.parse_args()
run = pathlib.Path(args.run)
out = pathlib.Path(args.out)

lines = (run / "power" / "instances.tsv").read_text().splitlines(keepends=True)
header = lines[0].rstrip("\n").split("\t")
column = {name: header.index(name) for name in header}


def fields(line):
    return line.rstrip("\n").split("\t")


def case(name, table, expect):
    folder = out / name
    for file in FILES:
        (folder / file).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(run / file, folder / file)
    (folder / "power" / "instances.tsv").write_text("".join(table))
    (out / f"{name}.expect").write_text(expect + "\n")
    print(f"{folder}: {expect}")


# The smallest cell with power that the netlist holds
rows = [(index, fields(line)) for index, line in enumerate(lines) if index]
logic = [(index, row) for index, row in rows
         if float(row[column["total_w"]]) > 0 and not row[column["cell"]].startswith(("FILLER", "DECAP", "TAP"))]
index, row = min(logic, key=lambda item: float(item[1][column["total_w"]]))
case("missing_row", lines[:index] + lines[index + 1:], f"instances of the netlist have no row, first {row[0]}")

# A value that does not parse
index, row = logic[len(logic) // 2]
row = list(row)
row[column["switching_w"]] = "0.0.1"
case("unparsed", lines[:index] + ["\t".join(row) + "\n"] + lines[index + 1:], "a power value does not parse")

# The costliest cell ten times as costly as the report says
index, row = max(logic, key=lambda item: float(item[1][column["total_w"]]))
row = list(row)
added = 9 * float(row[column["total_w"]])
row[column["internal_w"]] = repr(float(row[column["internal_w"]]) + added)
row[column["total_w"]] = repr(float(row[column["total_w"]]) + added)
case("scaled", lines[:index] + ["\t".join(row) + "\n"] + lines[index + 1:], "groups sum to")
