"""Manifest of the hand-off views: each file, its source and its estimates."""

import argparse
import datetime
import hashlib
import json
import subprocess
import sys
import tomllib
from pathlib import Path

LEVELS = ("dstx_tile", "dstx_top")
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
MODES = ("func", "shift")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git_state(path):
    """Last commit of a committed file, and whether the work tree changes it."""
    commit = subprocess.run(["git", "log", "-1", "--format=%h", "--", path],
                            capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", path]).returncode != 0
    if not commit:
        return "not committed"
    return f"commit {commit}" + (", changed in the work tree" if changed else "")


def signoff_matches(level, signoff, views, results):
    """Rows (what, state) comparing the files that a sign-off run judged
    with the views and the routed database they come from."""
    report = json.loads((Path(signoff) / "report.json").read_text())
    judged = report["inputs"]
    config = tomllib.loads(Path(f"signoff/{level}.toml").read_text())
    pairs = [
        (config["files"]["gds"], Path(views) / f"{level}.gds"),
        (config["files"]["def"], Path(results) / "6_final.def"),
    ]
    pairs += [(f"constraints/{level}_{mode}.sdc", Path(f"constraints/{level}_{mode}.sdc")) for mode in MODES]
    for macro in config.get("macro", []):
        if macro["name"] != "dstx_tile":
            continue
        pairs.append((macro["gds"], Path(views) / "dstx_tile.gds"))
        pairs.append((macro["lef"], Path(views) / "dstx_tile.lef"))
        for corner, _ in CORNERS:
            pairs.append((macro["lib"][corner], Path(views) / f"dstx_tile_{corner}.lib"))
    rows = []
    for key, local in pairs:
        if key not in judged:
            rows.append((f"{key} against {local}", "not among the run's inputs"))
        elif not local.is_file():
            rows.append((f"{key} against {local}", "missing"))
        else:
            state = "same" if judged[key] == sha256(local) else "differs"
            rows.append((f"{key} against {local}", state))
    return report["verdict"], rows


def main():
    parser = argparse.ArgumentParser()
    for name in ("views", "tile-results", "tile-reports", "top-results", "tile-signoff", "top-signoff"):
        parser.add_argument(f"--{name}", required=True)
    args = parser.parse_args()
    views = Path(args.views)
    results = {"dstx_tile": args.tile_results, "dstx_top": args.top_results}
    signoff = {"dstx_tile": args.tile_signoff, "dstx_top": args.top_signoff}

    # File, source, note
    files = []
    for level in LEVELS:
        note = "routed layout, copied"
        if level == "dstx_top":
            note = "routed layout, merged with the tile's layout; the SRAMs are the kit's abstract layout"
        files.append((f"{level}.gds", f"{results[level]}/6_final.gds", note))
        files.append((f"{level}.v", f"{results[level]}/6_final.odb",
                      "netlist without fill, taps and decaps, for simulation and equivalence"))
        files.append((f"{level}_lvs.v", f"{results[level]}/6_final.odb",
                      "netlist with fill, taps, decaps and the supply pins, for LVS"))
    files.append(("dstx_tile.lef", f"{args.tile_results}/dstx_tile.lef", "abstract of the routed tile, copied"))
    for corner, _ in CORNERS:
        files.append((f"dstx_tile_{corner}.lib", f"{args.tile_results}/dstx_tile_{corner}.lib",
                       "timing model of the routed tile, one corner a session, copied"))
    for level in LEVELS:
        first = None
        for corner, tag in CORNERS:
            source = Path(signoff[level]) / "parasitics" / f"{tag}.spef"
            note = "sign-off's extraction, copied"
            if first is None:
                first = source
            elif sha256(source) == sha256(first):
                note += f", the same file as {first.name} (one rule set)"
            files.append((f"{level}_{corner}.spef", str(source), note))
    for level in LEVELS:
        for mode in MODES:
            sdc = f"constraints/{level}_{mode}.sdc"
            note = f"written after the project's SDC ({git_state(sdc)}) on the routed layout with {level}_slow.spef, slow corner"
            if level == "dstx_top":
                note += "; holds the 10% derate on the SRAM's typical-only model"
            files.append((f"{level}_{mode}.sdc", f"{results[level]}/6_final.odb and {sdc}", note))
    for level in LEVELS:
        files.append((f"{level}_pins.tsv", f"{results[level]}/6_final.odb",
                      "signal pins with side, layer and position, in order along each side"))
        files.append((f"{level}.pins", f"flow/pins/{level}.pins", f"committed pin order ({git_state(f'flow/pins/{level}.pins')})"))
    files.append(("slice_6_final.rpt", f"{args.tile_reports}/slice_6_final.rpt", "slice report of the final routed tile"))
    files.append(("slice_sites.tsv", f"{args.tile_results}/slice_sites.tsv", "sites that the slice script gave, which the report checks"))
    for name, source, note in (("slices.tcl", "flow/tile/slices.tcl", "slice script"),
                               ("slice_report.tcl", "flow/tile/slice_report.tcl", "script of the slice report"),
                               ("netlist.tcl", "flow/common/netlist.tcl", "procedures that the slice script sources")):
        files.append((name, source, f"{note} ({git_state(source)})"))

    missing = [name for name, _, _ in files if not (views / name).is_file() or (views / name).stat().st_size == 0]
    if missing:
        sys.exit(f"views: missing or empty: {', '.join(missing)}")
    # Each file must name the level or corner that it stands for
    marks = {f"{level}_{corner}.spef": f'*DESIGN "{level}"' for level in LEVELS for corner, _ in CORNERS}
    marks.update({f"dstx_tile_{corner}.lib": f"library (dstx_tile_{corner})" for corner, _ in CORNERS})
    marks["dstx_tile.lef"] = "MACRO dstx_tile"
    marks.update({f"{level}.v": f"module {level} (" for level in LEVELS})
    marks.update({f"{level}_lvs.v": f"module {level} (" for level in LEVELS})
    for name, mark in marks.items():
        with open(views / name, errors="replace") as handle:
            head = [handle.readline() for _ in range(40)]
        if not any(line.startswith(mark) for line in head):
            sys.exit(f"views: {name} does not begin with {mark}")

    listed = {name for name, _, _ in files} | {"MANIFEST", "MANIFEST.tmp", "check.rpt"}
    extra = sorted(path.name for path in views.iterdir() if path.is_file() and path.name not in listed)
    if extra:
        sys.exit(f"views: files that the manifest does not know: {', '.join(extra)}")

    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "diff", "--quiet", "HEAD"]).returncode != 0
    print("Hand-off views of dstx_tile and dstx_top")
    print(f"Written {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC from commit {head}"
          + (" with changes in the work tree" if dirty else ""))
    print()
    print("Sign-off runs")
    for level in LEVELS:
        verdict, rows = signoff_matches(level, signoff[level], views, results[level])
        print(f"  {level}: {signoff[level]}, verdict {verdict}")
        for what, state in rows:
            print(f"    {state:9s} {what}")
    print()
    print("Files")
    for name, source, note in files:
        size = (views / name).stat().st_size
        print(f"  {name}")
        print(f"    {size} bytes, sha256 {sha256(views / name)[:16]}")
        print(f"    from {source}")
        print(f"    {note}")
    print()
    print("Estimates")
    print("  The SRAM fakeram7_256x32 has a typical Liberty view only. No file above holds")
    print("  SRAM timing, and the mean clock arrival in the SDC leaves macros out. These")
    print("  figures rest on that view and are estimates:")
    print("  - the top's slack at SS and FF in views-check (check/dstx_top_slow.txt,")
    print("    check/dstx_top_fast.txt and check.rpt), with the typical view read at SS and")
    print("    at FF as the flow's fast-corner copy of it")
    print("  - the flat timing reports at SS and FF that views-check reads")
    print("  At TT the view is read at its own corner.")


if __name__ == "__main__":
    main()
