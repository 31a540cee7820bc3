"""Manifest and check of release 1.3's hand-off views: the grade's rules with the release's constraints, and the spare maps."""

import contextlib
import io
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "f1106"))
import views as grade_views  # noqa: E402

# Release 1.3 is timed with release 1.0's constraints
grade_views.SDC_DIR = "constraints"

MAP_HEADER = "group,group_x_um,group_y_um,instance,function,master,x_um,y_um,orient,domain"


# Each level's spare map: present, with its header and one group at
# least, and the same as the map that its layout run wrote
def spare_map(views, level, results):
    view = Path(views) / "spare" / f"{level}_spare_map.csv"
    source = Path(results) / "spare_map.csv"
    if not view.is_file():
        return False, f"no {view}"
    lines = view.read_text().splitlines()
    if not lines or lines[0] != MAP_HEADER:
        return False, f"{view} has no map header"
    groups = {line.split(",")[0] for line in lines[1:]}
    if not groups:
        return False, f"{view} lists no spare"
    if not source.is_file():
        return False, f"no {source}"
    if source.read_bytes() != view.read_bytes():
        return False, f"{view} differs from {source}"
    return True, f"{view}: {len(lines) - 1} cells in {len(groups)} groups, same as {source}"


def manifest():
    status = grade_views.manifest()
    arguments = sys.argv[1:]
    views = Path(arguments[arguments.index("--views") + 1])
    print()
    print("Spare maps (spare/)")
    for level in ("dstx_tile", "dstx_top"):
        path = views / "spare" / f"{level}_spare_map.csv"
        if not path.is_file():
            sys.exit(f"views: missing {path}")
        rows = path.read_text().splitlines()[1:]
        groups = len({row.split(",")[0] for row in rows})
        print(f"  spare/{level}_spare_map.csv")
        print(f"    {path.stat().st_size} bytes, sha256 {grade_views.views_manifest.sha256(path)[:16]}")
        print(f"    {len(rows)} spare cells in {groups} groups, one row a cell: group, its anchor, instance,")
        print("    function, master, origin, orientation and the flop's clock")
    return status


def check():
    arguments = sys.argv[1:]
    views = arguments[arguments.index("--views") + 1]
    tile_results = arguments[arguments.index("--tile-results") + 1]
    top_results = arguments[arguments.index("--top-results") + 1]

    # The grade's check, its verdict held back until the maps' items are in
    text = io.StringIO()
    try:
        with contextlib.redirect_stdout(text):
            status = grade_views.check()
    except BaseException:
        print(text.getvalue(), end="")
        raise
    lines = text.getvalue().splitlines()
    verdict = lines.pop() if lines and lines[-1] in ("PASS", "FAIL") else "FAIL"
    for line in lines:
        print(line)

    report = grade_views.views_check.Report()
    report.item("spare_map/dstx_tile", *spare_map(views, "dstx_tile", tile_results))
    report.item("spare_map/dstx_top", *spare_map(views, "dstx_top", top_results))
    failed = status != 0 or verdict != "PASS" or report.failed
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 2 or sys.argv[1] not in ("manifest", "check"):
        sys.exit("usage: views.py manifest|check ARGUMENTS")
    command = sys.argv.pop(1)
    sys.exit(manifest() if command == "manifest" else check())
