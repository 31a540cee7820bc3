"""Manifest and check of the 1105.92 MHz grade's hand-off views, with the release's scripts."""

import argparse
import contextlib
import hashlib
import io
import json
import string
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "common"))
import views_check  # noqa: E402
import views_manifest  # noqa: E402

SDC_DIR = "constraints/f1106"


# Each pair: the configuration's file and the view or database it must equal
def signoff_matches(level, signoff, views, results):
    report = json.loads((Path(signoff) / "report.json").read_text())
    if report["top"] != level:
        raise SystemExit(f"views: {signoff} signed off {report['top']}, not {level}")
    judged = report["inputs"]
    config = tomllib.loads(Path(f"signoff/{report['name']}.toml").read_text())

    # The top's configuration names its DEF by stage, 6_final unless a
    # run sets another
    variables = config.get("vars", {})

    def expand(path):
        return string.Template(path).safe_substitute(variables)

    pairs = [
        (expand(config["files"]["gds"]), Path(views) / f"{level}.gds"),
        (expand(config["files"]["def"]), Path(results) / "6_final.def"),
    ]
    pairs += [(f"{SDC_DIR}/{level}_{mode}.sdc", Path(f"{SDC_DIR}/{level}_{mode}.sdc"))
              for mode in views_manifest.MODES]
    for macro in config.get("macro", []):
        if macro["name"] != "dstx_tile":
            continue
        pairs.append((expand(macro["gds"]), Path(views) / "dstx_tile.gds"))
        pairs.append((expand(macro["lef"]), Path(views) / "dstx_tile.lef"))
        for corner, _ in views_manifest.CORNERS:
            pairs.append((expand(macro["lib"][corner]), Path(views) / f"dstx_tile_{corner}.lib"))
    rows = []
    for key, local in pairs:
        if key not in judged:
            rows.append((f"{key} against {local}", "not among the run's inputs"))
        elif not local.is_file():
            rows.append((f"{key} against {local}", "missing"))
        else:
            digest = hashlib.sha256(local.read_bytes()).hexdigest()
            rows.append((f"{key} against {local}", "same" if judged[key] == digest else "differs"))
    return report["verdict"], rows


views_manifest.signoff_matches = signoff_matches
views_check.signoff_matches = signoff_matches


# The grade's SDC in the manifest
# The manifest names the release's SDC folder in its sources, so the
# commit is looked up in the grade's folder and the text is corrected.
def grade_sdc(path):
    if path.startswith("constraints/dstx_") and path.endswith(".sdc"):
        return f"{SDC_DIR}/{path.removeprefix('constraints/')}"
    return path


release_git_state = views_manifest.git_state
views_manifest.git_state = lambda path: release_git_state(grade_sdc(path))


def manifest():
    text = io.StringIO()
    try:
        with contextlib.redirect_stdout(text):
            views_manifest.main()
    finally:
        for line in text.getvalue().splitlines():
            if line.startswith("    from ") and line.endswith(".sdc"):
                source, sdc = line.rsplit(" and ", 1)
                line = f"{source} and {grade_sdc(sdc)}"
            print(line)
    return 0


# The grade's LEF against the releases'
def first_difference(ours, theirs):
    ours = ours.splitlines(keepends=True)
    theirs = theirs.splitlines(keepends=True)
    for number, (mine, other) in enumerate(zip(ours, theirs), 1):
        if mine != other:
            return number
    return min(len(ours), len(theirs)) + 1


def release_lef(views, releases):
    grade = Path(views) / "dstx_tile.lef"
    if not grade.is_file():
        return False, f"no {grade}"
    ours = grade.read_bytes()
    if not ours:
        return False, f"{grade} is empty"
    states = []
    for path in map(Path, releases):
        if not path.is_file():
            states.append((False, f"no {path}"))
        elif path.read_bytes() == ours:
            states.append((True, f"same as {path}"))
        else:
            line = first_difference(ours, path.read_bytes())
            states.append((False, f"differs from {path} at line {line}"))
    passed = bool(states) and all(same for same, _ in states)
    return passed, f"{grade} ({len(ours)} bytes) byte for byte: " + "; ".join(text for _, text in states)


def check():
    parser = argparse.ArgumentParser(allow_abbrev=False)
    parser.add_argument("--release-lef", action="append", required=True)
    own, rest = parser.parse_known_args()
    views_parser = argparse.ArgumentParser(allow_abbrev=False)
    views_parser.add_argument("--views", required=True)
    views = views_parser.parse_known_args(rest)[0].views
    sys.argv[1:] = rest

    # The release's check, its verdict held back until the LEF's item is in
    text = io.StringIO()
    try:
        with contextlib.redirect_stdout(text):
            status = views_check.main()
    except BaseException:
        print(text.getvalue(), end="")
        raise
    lines = text.getvalue().splitlines()
    verdict = lines.pop() if lines and lines[-1] in ("PASS", "FAIL") else "FAIL"
    for line in lines:
        print(line)

    report = views_check.Report()
    report.item("lef/release", *release_lef(views, own.release_lef))
    failed = status != 0 or verdict != "PASS" or report.failed
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 2 or sys.argv[1] not in ("manifest", "check"):
        sys.exit("usage: views.py manifest|check ARGUMENTS")
    command = sys.argv.pop(1)
    sys.exit(manifest() if command == "manifest" else check())
