"""Manifest and check of release 1.1's hand-off views, with the release's scripts.

The release's scripts read each level's sign-off configuration under the
level's own name. Release 1.1's runs are named dstx_tile-eco1 and
dstx_top-eco1, so here each run's inputs are compared against the
configuration that its report names, which must be of the same level.
"""

import hashlib
import json
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "common"))
import views_check  # noqa: E402
import views_manifest  # noqa: E402

# Each pair: the configuration's file and the view or database it must equal
def signoff_matches(level, signoff, views, results):
    report = json.loads((Path(signoff) / "report.json").read_text())
    if report["top"] != level:
        raise SystemExit(f"views: {signoff} signed off {report['top']}, not {level}")
    judged = report["inputs"]
    config = tomllib.loads(Path(f"signoff/{report['name']}.toml").read_text())
    pairs = [
        (config["files"]["gds"], Path(views) / f"{level}.gds"),
        (config["files"]["def"], Path(results) / "6_final.def"),
    ]
    pairs += [(f"constraints/{level}_{mode}.sdc", Path(f"constraints/{level}_{mode}.sdc"))
              for mode in views_manifest.MODES]
    for macro in config.get("macro", []):
        if macro["name"] != "dstx_tile":
            continue
        pairs.append((macro["gds"], Path(views) / "dstx_tile.gds"))
        pairs.append((macro["lef"], Path(views) / "dstx_tile.lef"))
        for corner, _ in views_manifest.CORNERS:
            pairs.append((macro["lib"][corner], Path(views) / f"dstx_tile_{corner}.lib"))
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

if __name__ == "__main__":
    if len(sys.argv) < 2 or sys.argv[1] not in ("manifest", "check"):
        sys.exit("usage: views.py manifest|check ARGUMENTS")
    command = sys.argv.pop(1)
    sys.exit((views_manifest if command == "manifest" else views_check).main())
