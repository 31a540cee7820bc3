#!/usr/bin/env python3
"""Run the ECO 2 idle pattern mutants against runs of the main bench."""

import argparse
import concurrent.futures
import json
import pathlib
import sys
import time

import eco1_mutants

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent
# Reset runs first, since they kill most mutants of the pattern
RUNS = [
    "+test=core_reset",
    "+test=coef_update",
    "+test=random +seed=1",
    "+test=restart",
    "+test=test_mode",
]
CONTROL = "00_none"


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, type=pathlib.Path,
                        help="folder holding the patched rtl/, tb/ and sim/")
    parser.add_argument("--sim", required=True,
                        help="simulator command, with {files} for the file list and {top} for the bench's top")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="scratch and log folder")
    parser.add_argument("-j", "--jobs", type=int, default=4, help="simulations at once")
    parser.add_argument("--mutants", type=pathlib.Path, default=HERE / "cases" / "eco2_mutants")
    parser.add_argument("--cases", type=pathlib.Path, default=HERE / "cases",
                        help="vectors, copied to tests/cases of every scratch folder")
    parser.add_argument("--design", type=pathlib.Path, default=ROOT / "designs" / "dstx_top-eco2.json",
                        help="design description whose main bench the runs must belong to")
    parser.add_argument("--cell-model", action="append", default=[],
                        help="cell model library, passed as -v (repeat for each)")
    parser.add_argument("--run", action="append", dest="runs",
                        help="plusargs of one main bench run, in the order tried (default: five of them)")
    parser.add_argument("--timeout", type=float, default=900, help="seconds a run may take")
    parser.add_argument("--only", action="append", help="run only the named mutants")
    return parser.parse_args()


# The design file names the sources under the patched copy's build folder,
# and the scratch folders hold that copy at their root
def relative_design(design, source):
    prefix = str(source).rstrip("/") + "/"

    def strip(names):
        return [name[len(prefix):] if name.startswith(prefix) else name for name in names]

    design = dict(design)
    design["files"] = strip(design["files"])
    design["bench"] = dict(design["bench"], files=strip(design["bench"]["files"]),
                           inc=strip(design["bench"].get("inc", [])))
    return design


def main():
    arguments = parse_arguments()
    design = json.loads(arguments.design.read_text())
    runs = arguments.runs or RUNS
    unknown = [run for run in runs if run not in design["bench"]["plusargs"]]
    if unknown:
        sys.exit("not runs of the main bench in %s: %s" % (arguments.design, ", ".join(unknown)))
    source = arguments.source
    if source.is_absolute():
        source = source.relative_to(ROOT)
    design = relative_design(design, source)
    arguments.out.mkdir(parents=True, exist_ok=True)
    if "{files}" not in arguments.sim:
        sys.exit("--sim must contain {files}")

    patches = sorted(arguments.mutants.glob("*.patch"))
    if arguments.only:
        patches = [patch for patch in patches if patch.stem in arguments.only]
    if not patches:
        sys.exit("no mutants in %s" % arguments.mutants)

    # Control first, so that a broken setup shows early
    start = time.monotonic()
    jobs = [(CONTROL, None)] + [(patch.stem, patch.resolve()) for patch in patches]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(eco1_mutants.run_one, name, patch, arguments, design, runs) for name, patch in jobs]
        records = [future.result() for future in futures]

    (arguments.out / "results.json").write_text(json.dumps(records, indent=1) + "\n")
    failed = False
    killed = 0
    for record in records:
        for run in record["runs"]:
            print("  %-40s %-5s %-32s exit %s, %.0f s" % (record["name"], run["verdict"], run["run"],
                                                         run["exit"], run["seconds"]))

    control = records[0]
    if control["error"] or control["killed_by"]:
        print("ERROR %s: the unmutated sources fail %s" % (CONTROL, control["error"] or control["killed_by"]))
        failed = True
    else:
        print("PASSED %s: %d runs" % (CONTROL, len(control["runs"])))

    for record in records[1:]:
        if record["error"]:
            print("ERROR %s: %s" % (record["name"], record["error"]))
            failed = True
        elif record["killed_by"]:
            print("KILLED %s by %s" % (record["name"], record["killed_by"]))
            killed += 1
        else:
            print("SURVIVED %s" % record["name"])
            failed = True

    print("ECO2 MUTANTS %d of %d killed in %.0f s" % (killed, len(records) - 1, time.monotonic() - start))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
