#!/usr/bin/env python3
"""Run the ECO 1 clip flag mutants against the testbench."""

import argparse
import concurrent.futures
import json
import pathlib
import shlex
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
# The ring reset run is the one that shifts out the segment's reset values
RUNS = [
    "+test=clip",
    "+test=clip_reset_both +seed=1",
    "+test=clip_reset",
    "+test=clip_clear",
    "+test=ring_reset",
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
    parser.add_argument("--mutants", type=pathlib.Path, default=HERE / "cases" / "eco1_mutants")
    parser.add_argument("--cases", type=pathlib.Path, default=HERE / "cases",
                        help="vectors, copied to tests/cases of every scratch folder")
    parser.add_argument("--design", type=pathlib.Path, default=HERE.parent / "design.json",
                        help="design description giving the RTL order, the bench files and the clock period")
    parser.add_argument("--cell-model", action="append", default=[],
                        help="cell model library, passed as -v (repeat for each)")
    parser.add_argument("--run", action="append", dest="runs",
                        help="plusargs of one run, in the order tried (default: the clip runs and the ring reset run)")
    parser.add_argument("--timeout", type=float, default=900, help="seconds a run may take")
    parser.add_argument("--only", action="append", help="run only the named mutants")
    return parser.parse_args()


def file_list(design, source, cell_models):
    lines = [str(source / name) for name in design["files"]]
    lines += [str(path) for path in sorted((source / "sim").glob("*.sv"))]
    lines += ['-v "%s"' % model for model in cell_models]
    lines += ["+incdir+%s" % (source / name) for name in design["bench"].get("inc", [])]
    lines += [str(source / name) for name in design["bench"]["files"]]
    return "\n".join(lines) + "\n"


def prepare(name, patch, arguments, design):
    folder = arguments.out / name
    if folder.exists():
        shutil.rmtree(folder)
    source = folder / "src"
    shutil.copytree(arguments.source, source, symlinks=False,
                    ignore=lambda folder, names: ["cases"] if pathlib.Path(folder).name == "tests" else [])
    shutil.copytree(arguments.cases, source / "tests" / "cases",
                    ignore=shutil.ignore_patterns("eco1_mutants"))

    if patch is not None:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-i", str(patch)],
                                cwd=source, capture_output=True, text=True)
        (folder / "patch.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0 or list(source.rglob("*.rej")):
            return None, "patch does not apply (%s)" % (folder / "patch.log")

    files = folder / "files.f"
    files.write_text(file_list(design, source.resolve(), arguments.cell_model))
    return source, files


def simulate(source, files, run, log, arguments, design):
    period = design["clocks"][0]["period_ns"]
    command = [word.format(files=files.resolve(), top=design["bench"]["top"])
               for word in shlex.split(arguments.sim)]
    command += shlex.split(run) + ["+period_ns=%s" % period]
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=source, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = None
    except OSError as error:
        log.write_text(str(error) + "\n")
        status = None
    seconds = time.monotonic() - start

    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    started = any(line.startswith("RUN ") for line in lines)
    if status is None:
        verdict = "ERROR"
    elif status == 0 and lines and lines[-1] == "BENCH PASS":
        verdict = "PASS"
    elif started and status in (0, 1):
        verdict = "FAIL"
    else:
        # The bench never started or the simulator died: no verdict
        verdict = "ERROR"
    return verdict, status, seconds


def run_one(name, patch, arguments, design, runs):
    source, files = prepare(name, patch, arguments, design)
    record = {"name": name, "runs": [], "error": None, "killed_by": None}
    if source is None:
        record["error"] = files
        return record

    for index, run in enumerate(runs, 1):
        log = arguments.out / name / ("run%d.log" % index)
        verdict, status, seconds = simulate(source, files, run, log, arguments, design)
        record["runs"].append({"run": run, "verdict": verdict, "exit": status,
                               "seconds": round(seconds, 1), "log": str(log)})
        if verdict == "ERROR":
            record["error"] = "%s could not run (exit %s, %s)" % (run, status, log)
            break
        if verdict == "FAIL":
            record["killed_by"] = run
            break
    return record


def main():
    arguments = parse_arguments()
    design = json.loads(arguments.design.read_text())
    runs = arguments.runs or RUNS
    arguments.out.mkdir(parents=True, exist_ok=True)
    if "{files}" not in arguments.sim:
        sys.exit("--sim must contain {files}")

    patches = sorted(arguments.mutants.glob("*.patch"))
    if arguments.only:
        patches = [patch for patch in patches if patch.stem in arguments.only]
    if not patches:
        sys.exit("no mutants in %s" % arguments.mutants)

    # Control first, so that a broken setup shows early
    jobs = [(CONTROL, None)] + [(patch.stem, patch.resolve()) for patch in patches]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_one, name, patch, arguments, design, runs) for name, patch in jobs]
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

    print("ECO1 MUTANTS %d of %d killed" % (killed, len(records) - 1))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
