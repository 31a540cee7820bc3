#!/usr/bin/env python3
"""Copy a routed DEF without its fill cells, for the placement checks."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--fill", default=r"^(FILLER|DECAP)", help="pattern of the fill cells' masters")
    arguments = parser.parse_args()

    fill = re.compile(arguments.fill)
    text = open(arguments.source).read()
    start = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    body = text[start.end():end.start()]
    kept = []
    removed = 0
    for entry in re.findall(r"^\s*- .*?;\s*$", body, re.M | re.S):
        if fill.search(entry.split()[2]):
            removed += 1
        else:
            kept.append(entry)
    with open(arguments.output, "w") as output:
        output.write(text[:start.start()])
        output.write(f"COMPONENTS {len(kept)} ;\n")
        output.write("\n".join(line.rstrip("\n") for line in kept) + "\n")
        output.write(text[end.start():])
    print(f"{removed} fill cells left out, {len(kept)} components kept")


if __name__ == "__main__":
    main()
