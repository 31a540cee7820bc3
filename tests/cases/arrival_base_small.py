#!/usr/bin/env python3
"""Copy a spare arrival report with its worst difference scaled down."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="spare arrival report of the base release")
    parser.add_argument("--out", required=True, help="report to write")
    parser.add_argument("--scale", type=float, default=0.2, help="factor on the worst difference")
    arguments = parser.parse_args()

    with open(arguments.report) as handle:
        text = handle.read()
    pattern = re.compile(r"^(Worst clock-arrival difference: )([0-9.]+)( ps .*)$", re.MULTILINE)
    match = pattern.search(text)
    if not match or not text.rstrip().splitlines()[-1].startswith("PASS spare arrival "):
        sys.exit(f"arrival_base_small: {arguments.report} is not a passing spare arrival report")
    worst = float(match.group(2))
    small = worst * arguments.scale
    text = pattern.sub(lambda found: f"{found.group(1)}{small:.1f}{found.group(3)}", text, count=1)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"arrival_base_small: worst difference {worst:.1f} ps written as {small:.1f} ps")


if __name__ == "__main__":
    main()
